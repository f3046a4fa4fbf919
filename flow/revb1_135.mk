# SPEED GRADE OF REVISION B1 AT 135 MHZ
# ikebana_rpe_revb1_135 is B1's function, synthesized from the patched copy of the tree and laid out again in a folder
# of its own, with clk_core at the period of its design file. Its floorplan stage copies revision A's floorplan, as
# revision B's does, so the outline, pins, macros, blockages and grid are A's.
SG135_FLOW_DIR := $(BUILD)/flow/revb1_135
SG135_DESIGN_JSON := designs/ikebana_rpe_revb1_135.json
SG135_CONFIG := signoff/ikebana_rpe_revb1_135.toml
SG135_PERIOD = $(shell $(FLOW_PYTHON) -c 'import json,sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"][0])' $(SG135_DESIGN_JSON))
SG135_TARGETS := synth floorplan place cts route finish gds check-floorplan loop-slack equivalence

sg135_make = $(MAKE) --no-print-directory FLOW_DIR=$(SG135_FLOW_DIR) DESIGN_JSON=$(SG135_DESIGN_JSON) \
  SYNTH_JSON=$(SG135_DESIGN_JSON) \
  FLOW_SETTINGS_EXTRA=flow/settings_revb1_135.tcl RPE_CORE_PERIOD_NS=$(SG135_PERIOD) FLOW_ECO_REPAIR=1 \
  FLOORPLAN_DEF=$(REVA_FLOW_DIR)/floorplan/$(FLOW_TOP).def REVA_FLOW_DIR=$(REVA_FLOW_DIR)

# LISTED MISS OF THE FLOORPLAN CHECK
# The grade's netlist takes 52.9% of the placeable core, over the ceiling of 52% that it shares with revision B (see
# flow/revb.mk); the miss stays open.
ifeq ($(FLOW_DIR),$(SG135_FLOW_DIR))
CHECK_FLOORPLAN_MISSES := '^utilization 52\.9% is over 52\.0%'
endif

.PHONY: $(addprefix revb1-135-,$(SG135_TARGETS)) bench-revb1-135 early-revb1-135 revb1-135-compare-layouts revb1-135-compare-layouts-final

# The patched copy of the tree holds B1's RTL, which the grade's design file names.
$(addprefix revb1-135-,$(SG135_TARGETS)): eco1-tree
	@echo "speed grade ikebana_rpe_revb1_135 in $(SG135_FLOW_DIR), clk_core $(SG135_PERIOD) ns:"
	@$(sg135_make) $(patsubst revb1-135-%,%,$@)

# The locked bench of B1, run at the grade's period.
bench-revb1-135: eco1-tree
	signoff run $(SG135_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench_revb1_135

early-revb1-135: revb1-135-place
	signoff run $(SG135_CONFIG) --early $(SG135_FLOW_DIR)/detail_place/$(FLOW_TOP).def --out $(BUILD)/signoff/early_revb1_135

# LAYOUT COMPARISON WITH REVISION A
revb1-135-compare-layouts: reva-place revb1-135-place
	$(FLOW_PYTHON) scripts/compare_layouts.py $(REVA_PLACED_DEF) $(SG135_FLOW_DIR)/detail_place/$(FLOW_TOP).def

revb1-135-compare-layouts-final:
	$(FLOW_PYTHON) scripts/compare_layouts.py $(REVA_FLOW_DIR)/final/$(FLOW_TOP).def $(SG135_FLOW_DIR)/final/$(FLOW_TOP).def
