# COMPACT DERIVATIVE OF REVISION B2 AT 135 MHZ
# ikebana_rpe_revb2_135_compact is B2's function (the tree with B1's and B2's RTL patches on the copy that flow/b2.mk
# makes), synthesized and laid out again in full layers with clk_core at 7.407 ns, in a plain rectangle with a macro
# arrangement, pins and grid of its own. Its floorplan stage plans the floorplan from flow/settings_compact.tcl
# (doc/compact.rst); no DEF is copied. Every other configuration stays as it is.
CPT_FLOW_DIR := $(BUILD)/flow/compact
CPT_TREE := $(BUILD)/compact/tree
CPT_PATCHES := $(B2_PATCHES) eco/compact_power.patch
CPT_TREE_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv)) $(CPT_PATCHES)
CPT_DESIGN_JSON := designs/ikebana_rpe_revb2_135_compact.json
CPT_CONFIG := signoff/ikebana_rpe_revb2_135_compact.toml
CPT_SETTINGS := flow/settings_compact.tcl
CPT_HOOKS := tools/spare_ties.tcl
CPT_PERIOD = $(shell $(FLOW_PYTHON) -c 'import json,sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"][0])' $(CPT_DESIGN_JSON))
CPT_TARGETS := synth floorplan place cts route finish gds check-floorplan check-floorplan-final loop-slack equivalence \
  flow-global-place

cpt_make = $(MAKE) --no-print-directory FLOW_DIR=$(CPT_FLOW_DIR) DESIGN_JSON=$(CPT_DESIGN_JSON) SYNTH_JSON=$(CPT_DESIGN_JSON) \
  FLOW_SETTINGS_EXTRA=$(CPT_SETTINGS) FLOW_HOOKS="$(CPT_HOOKS)" RPE_CORE_PERIOD_NS=$(CPT_PERIOD) FLOORPLAN_DEF=

.PHONY: $(addprefix compact-,$(CPT_TARGETS)) early-compact bench-compact compact-tree

# POWER PATCH
# The derivative's RTL is B2's with eco/compact_power.patch, on a copy of its own that the design file names. The
# patch gives the skid buffer, the frame configuration queue and the proposal prefetch queue a clock gate for each
# entry, and drops the input stage's copy of the set (doc/compact.rst, section Power).
compact-tree:
	$(call patched_tree,$(CPT_TREE),$(BUILD)/compact/tree.sha256,$(CPT_TREE_INPUTS),$(CPT_PATCHES),compact-tree)

$(addprefix compact-,$(CPT_TARGETS)): compact-tree
	@echo "compact derivative ikebana_rpe_revb2_135_compact in $(CPT_FLOW_DIR), clk_core $(CPT_PERIOD) ns:"
	@$(cpt_make) $(patsubst compact-%,%,$@)

# B2's patched bench at the derivative's period, on the derivative's RTL.
bench-compact: compact-tree
	signoff run $(CPT_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench_compact

early-compact: compact-place
	signoff run $(CPT_CONFIG) --early $(CPT_FLOW_DIR)/detail_place/$(FLOW_TOP).def --out $(BUILD)/signoff/early_compact

# TRIAL
# The placement and global route that judge the arrangement before the layout goes on (doc/compact.rst): the route
# stage stops after its repaired global routes, in the folder trial_route. The density map and the congestion map are
# read from that stage's DEF and congestion reports.
CPT_TRIAL_DIR := $(CPT_FLOW_DIR)/trial_route

.PHONY: compact-trial compact-trial-stage compact-density compact-density-final compact-trial-pictures

compact-trial: compact-tree
	@$(cpt_make) flow-cts
	@$(cpt_make) compact-trial-stage
	@$(MAKE) --no-print-directory compact-density

compact-trial-stage:
	$(call run_stage,trial_route,flow/route.tcl $(FLOW_COMMON) $(FLOW_SDC) $(call checkpoint,cts),FLOW_TRIAL=1 $(call stage_command,route),$(call checkpoint,trial_route))

# Density of the trial's cells by region against the plan's ceilings, with the map beside the stage's reports.
CPT_DENSITY_DEF ?= $(CPT_TRIAL_DIR)/$(FLOW_TOP).def
CPT_DENSITY_CEILINGS ?= --ceiling band=0.80 --ceiling northeast=0.80 --bin-ceiling band=0.95 --bin-ceiling northeast=0.95
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
DENSITY_LEFS = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(foreach master,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,--lef $(SRAM_LEF_DIR)/$(master).lef)

compact-density-final:
	@$(MAKE) --no-print-directory compact-density CPT_DENSITY_DEF=$(CPT_FLOW_DIR)/final/$(FLOW_TOP).def

compact-density:
	$(FLOW_PYTHON) scripts/density_map.py $(CPT_DENSITY_DEF) $(DENSITY_LEFS) --halo 10 $(CPT_DENSITY_CEILINGS) \
	  --png $(basename $(CPT_DENSITY_DEF)).density.png | tee $(basename $(CPT_DENSITY_DEF)).density.rpt

# Pictures of the trial for its run record, written into doc/images.
compact-trial-pictures:
	$(FLOW_PYTHON) scripts/density_map.py $(CPT_TRIAL_DIR)/$(FLOW_TOP).def $(DENSITY_LEFS) --halo 10 --bin 40 --scale 8 \
	  --png $(CURDIR)/doc/images/compact_trial_density.png
	$(FLOW_PYTHON) scripts/density_map.py $(CPT_TRIAL_DIR)/$(FLOW_TOP).def $(DENSITY_LEFS) --halo 10 --bin 20 \
	  --unit-png $(CURDIR)/doc/images/compact_trial_units.png
	IMAGE_DEF=$(CPT_TRIAL_DIR)/$(FLOW_TOP).def IMAGE_PNG=$(CURDIR)/doc/images/compact_trial_layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/layout_image.tcl
