# Final GDS: the routed DEF with the cells' and the SRAMs' own layouts in place of their abstracts
import os
import re
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
sram = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
# Leaf cells that the SRAM layouts reference without drawing.
allow_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def fail(message):
    print(f"GDS-FAIL: {message}")
    sys.exit(1)


lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram, "lef", f"{name}.lef") for name in macros]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram, "gds", f"{name}.gds") for name in macros]
layer_map = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
for path in lefs + gds_files + [layer_map, def_file]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# DEF with absolute LEF paths, so that no via depends on the folder that the DEF lies in.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = layer_map
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
options.create_other_layers = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != top_name:
    fail(f"the DEF's top cell is {top.name if top else 'missing'}, not {top_name}")

# CELL LAYOUTS
drawn = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in drawn:
        used.add(cell.name)
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds_files:
    layout.read(path, merge)

empty = sorted(
    layout.cell(index).name for index in top.called_cells()
    if layout.cell(index).bbox().empty() and not allow_empty.fullmatch(layout.cell(index).name)
)
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
if len(layout.top_cells()) != 1:
    fail("more than one top cell is left")

layout.write(out_file)
print(f"wrote {out_file}: {len(used)} cell layouts under {top_name}")
