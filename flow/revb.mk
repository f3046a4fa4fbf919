# REVISION B
# Revision B runs through the same stages in a folder of its own, in revision A's outline, macros, pins and grid.
# Its floorplan stage copies every floorplan object from the DEF of revision A's floorplan stage.
REVA_FLOW_DIR ?= $(BUILD)/flow
REVA_DESIGN_JSON := designs/ikebana_rpe.json
REVB_FLOW_DIR := $(BUILD)/flow/revb
REVB_DESIGN_JSON := designs/ikebana_rpe_revb.json
REVB_TARGETS := synth floorplan place cts route finish gds check-floorplan

revb_make = $(MAKE) --no-print-directory FLOW_ECO_REPAIR=1 FLOW_DIR=$(REVB_FLOW_DIR) DESIGN_JSON=$(REVB_DESIGN_JSON) FLOW_SETTINGS_EXTRA=flow/settings_revb.tcl \
  SYNTH_JSON=$(REVB_DESIGN_JSON) \
  FLOORPLAN_DEF=$(REVA_FLOW_DIR)/floorplan/$(FLOW_TOP).def REVA_FLOW_DIR=$(REVA_FLOW_DIR)

.PHONY: $(addprefix revb-,$(REVB_TARGETS)) flow-floorplan-source reva-place reva-finish compare-layouts compare-layouts-final compare-layouts-fails

# LISTED MISS OF THE FLOORPLAN CHECK
# Revision B's scan-inserted netlist takes 53.0% of the placeable core, over the check's ceiling of 52%, which is the
# "about 52%" that the targets give for B. The frame set registers of the input stage, added after the outline was
# fixed, took A's synthesis from 35,285 to 36,258 cells; the ceiling is left as it is and the miss stays open (README).
ifeq ($(FLOW_DIR),$(REVB_FLOW_DIR))
CHECK_FLOORPLAN_MISSES := '^utilization 53\.0% is over 52\.0%'
endif

$(addprefix revb-,$(REVB_TARGETS)):
	@echo "revision B in $(REVB_FLOW_DIR):"
	@$(revb_make) $(patsubst revb-%,%,$@)

# FLOORPLAN COPY
# The copy is held to the source by the comparison before the stage counts as done.
FLOORPLAN_COPY_INPUTS = $(FLOORPLAN_DEF) flow/revb.mk scripts/compare_layouts.py
floorplan_copy_command = { FLOORPLAN_DEF=$(FLOORPLAN_DEF) $(call stage_command,floorplan) && \
  $(FLOW_PYTHON) scripts/compare_layouts.py --floorplan $(FLOORPLAN_DEF) $(call checkpoint_def,floorplan); }
checkpoint_def = $(FLOW_DIR)/$(1)/$(FLOW_TOP).def

reva_make = $(MAKE) --no-print-directory FLOW_DIR=$(REVA_FLOW_DIR) DESIGN_JSON=$(REVA_DESIGN_JSON) FLOORPLAN_DEF= FLOW_SETTINGS_EXTRA= \
  SYNTH_JSON=$(REVA_DESIGN_JSON)

flow-floorplan-source:
	@echo "revision A floorplan in $(REVA_FLOW_DIR):"
	@$(reva_make) flow-floorplan

reva-place reva-finish:
	@echo "revision A in $(REVA_FLOW_DIR):"
	@$(reva_make) $(patsubst reva-%,%,$@)

# LAYOUT COMPARISON
REVA_PLACED_DEF = $(REVA_FLOW_DIR)/detail_place/$(FLOW_TOP).def
REVB_PLACED_DEF = $(REVB_FLOW_DIR)/detail_place/$(FLOW_TOP).def
COMPARE_DIR = $(REVB_FLOW_DIR)/compare

compare-layouts: reva-place revb-place
	$(FLOW_PYTHON) scripts/compare_layouts.py $(REVA_PLACED_DEF) $(REVB_PLACED_DEF)

compare-layouts-final: reva-finish revb-finish
	$(FLOW_PYTHON) scripts/compare_layouts.py $(REVA_FLOW_DIR)/final/$(FLOW_TOP).def $(REVB_FLOW_DIR)/final/$(FLOW_TOP).def

# The comparison must refuse a copy of B's placed layout with one signal pin moved by one track of its layer, and a
# copy with one R0 macro mirrored to MX. Each damage writes the line that the comparison is expected to print.
compare-layouts-fails: reva-place revb-place
	@mkdir -p $(COMPARE_DIR)
	$(FLOW_PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); m=re.compile(r"- (\S+) \+ NET \S+ \+ DIRECTION [^;]*?\+ LAYER (\S+) [^;]*?\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)").search(t,t.index("\nPINS ")); x,y=int(m[3]),int(m[4]); x,y=(x+480,y) if m[2] in ("Metal2","Metal4") else (x,y+420); open(sys.argv[2],"w").write(t[:m.start(3)]+"%d %d"%(x,y)+t[m.end(4):]); o=dict(N="R0",S="R180",W="R90",E="R270",FN="MY",FS="MX",FW="MXR90",FE="MYR90")[m[5]]; print("pin %s: placement PLACED ( %s %s ) %s in A, PLACED ( %d %d ) %s in B"%(m[1],m[3],m[4],o,x,y,o))' \
	  $(REVB_PLACED_DEF) $(COMPARE_DIR)/pin_moved.def > $(COMPARE_DIR)/pin_moved.expected
	$(FLOW_PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); m=re.compile(r"- (\S+) RM_\S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) (N) ").search(t,t.index("\nCOMPONENTS ")); open(sys.argv[2],"w").write(t[:m.start(2)]+"FS"+t[m.end(2):]); print("macro %s: orientation R0 in A, MX in B"%m[1])' \
	  $(REVB_PLACED_DEF) $(COMPARE_DIR)/macro_mirrored.def > $(COMPARE_DIR)/macro_mirrored.expected
	@refused=0; \
	for damage in pin_moved macro_mirrored; do \
	  status=0; $(FLOW_PYTHON) scripts/compare_layouts.py $(REVA_PLACED_DEF) $(COMPARE_DIR)/$$damage.def > $(COMPARE_DIR)/$$damage.log 2>&1 || status=$$?; \
	  cat $(COMPARE_DIR)/$$damage.log; \
	  if [ $$status -eq 1 ] && grep -qxF -f $(COMPARE_DIR)/$$damage.expected $(COMPARE_DIR)/$$damage.log; then \
	    echo "compare-layouts-fails: $$damage refused"; refused=$$((refused + 1)); \
	  else \
	    echo "compare-layouts-fails: $$damage not refused as expected (exit $$status, expected: $$(cat $(COMPARE_DIR)/$$damage.expected))"; \
	  fi; \
	done; \
	[ $$refused -eq 2 ]
