# COMPACT DERIVATIVE CHECKS
# Damaged copies of the derivative's layouts go to $(CPT_CHECK_DIR), and the floorplan check must refuse each of them.
CPT_CHECK_DIR := $(CPT_FLOW_DIR)/check
CPT_PLACED_DEF := $(CPT_FLOW_DIR)/detail_place/$(FLOW_TOP).def
CPT_NETLIST_DEF := $(CPT_FLOW_DIR)/scan_replace/$(FLOW_TOP).def
CPT_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
cpt_comma := ,

# $(1) DEF, $(2) netlist DEF, $(3) settings, $(4) log
cpt_check = CHECK_DEF=$(1) CHECK_NETLIST_DEF=$(2) FLOW_SETTINGS_EXTRA=$(3) RPE_CORE_PERIOD_NS=$(CPT_PERIOD) \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(4) 2>&1

# $(1) damaged DEF, $(2) what was damaged, $(3) quoted patterns, each of which a FAULT line must match
define cpt_refused
	@if $(call cpt_check,$(1),$(CPT_NETLIST_DEF),$(CPT_SETTINGS),$(basename $(1)).log); then \
	  echo "$@: the layout with $(2) passed"; exit 1; \
	fi
	@grep "FAULT" $(basename $(1)).log || true
	@for pattern in $(3); do \
	  grep -q "^FAULT: $$pattern" $(basename $(1)).log || { echo "$@: no fault '$$pattern' for $(2)"; exit 1; }; \
	done
	@echo "$@: the layout with $(2) was refused"
endef

.PHONY: compact-check-floorplan-fails compact-spare-ties-fails

# The placed layout with an empty hard blockage, with a hard blockage of 20 x 20 um in the band that is no macro halo,
# and with the northeast group g35 removed (and one input of g03 cut from its tie), which leaves a point of the corner
# beyond spare_distance_max. Then the same layout without its 13 halo blockages, with a 5% partial blockage over the
# northeast corner, with a hard blockage of 5 x 20 um on the die's west margin where it lies on no row, with group g33
# moved ten sites west and one row up, which takes it beyond the bound from the corner's southeast point, and with one
# cell moved into a macro halo.
compact-check-floorplan-fails:
	@test -f $(CPT_PLACED_DEF) || { echo "$@: $(CPT_PLACED_DEF) is missing"; exit 1; }
	@mkdir -p $(CPT_CHECK_DIR)
	$(FLOW_PYTHON) scripts/damage_blockages.py $(CPT_PLACED_DEF) $(CPT_CHECK_DIR)/empty_blockage.def 0 20
	$(call cpt_refused,$(CPT_CHECK_DIR)/empty_blockage.def,an empty blockage,'placement blockage at .* covers nothing')
	$(FLOW_PYTHON) scripts/damage_blockages.py $(CPT_PLACED_DEF) $(CPT_CHECK_DIR)/band_blockage.def 20 20
	$(call cpt_refused,$(CPT_CHECK_DIR)/band_blockage.def,a blockage in the band,'hard placement blockage at .* is no macro halo')
	$(FLOW_PYTHON) scripts/damage_spares.py $(CPT_PLACED_DEF) $(CPT_CHECK_DIR)/northeast_spares.def g35 spare_g03_nand2_0/A
	$(call cpt_refused,$(CPT_CHECK_DIR)/northeast_spares.def,group g35 removed,'spare group g35 is missing' \
	  'point .* is [0-9]* um from the nearest spare group$(cpt_comma) over the bound')
	$(FLOW_PYTHON) scripts/damage_placement_blockages.py halos $(CPT_PLACED_DEF) $(CPT_CHECK_DIR)/no_halos.def
	$(call cpt_refused,$(CPT_CHECK_DIR)/no_halos.def,no halo blockages,'macro .* has no hard placement blockage on its halo')
	$(FLOW_PYTHON) scripts/damage_placement_blockages.py partial $(CPT_PLACED_DEF) $(CPT_CHECK_DIR)/partial_blockage.def 5
	$(call cpt_refused,$(CPT_CHECK_DIR)/partial_blockage.def,a partial blockage over the northeast corner,'partial placement blockage at ')
	$(FLOW_PYTHON) scripts/damage_placement_blockages.py margin $(CPT_PLACED_DEF) $(CPT_CHECK_DIR)/margin_blockage.def 5 20
	$(call cpt_refused,$(CPT_CHECK_DIR)/margin_blockage.def,a blockage on the west margin,'placement blockage at .* lies on no row and covers nothing')
	$(FLOW_PYTHON) scripts/damage_cell_moves.py group $(CPT_PLACED_DEF) $(CPT_CHECK_DIR)/moved_spares.def g33 -10 1
	$(call cpt_refused,$(CPT_CHECK_DIR)/moved_spares.def,group g33 moved,'point .* is [0-9]* um from the nearest spare group$(cpt_comma) over the bound')
	$(FLOW_PYTHON) scripts/damage_cell_moves.py halo $(CPT_PLACED_DEF) $(CPT_CHECK_DIR)/halo_cell.def
	$(call cpt_refused,$(CPT_CHECK_DIR)/halo_cell.def,a cell in a macro halo,'cell .* lies in the halo of macro')

# A routed layout must have its spare ties judged by the via rule (spare_tie_via_only, or CHECK_SPARE_VIAS=1). The check
# must then list an input that it passed before once a Metal1 wire touches its pin, and must refuse a tie net with no
# routing among routed ones and a tie net statement that it cannot read.
CPT_TIES_DEF ?= $(CPT_FLOW_DIR)/final/$(FLOW_TOP).def
CPT_TIES_NETLIST_DEF ?= $(CPT_NETLIST_DEF)
CPT_TIES_SETTINGS ?= $(CPT_SETTINGS)

compact-spare-ties-fails:
	@test -f $(CPT_TIES_DEF) || { echo "$@: $(CPT_TIES_DEF) is missing"; exit 1; }
	@mkdir -p $(CPT_CHECK_DIR)
	@log=$(CPT_CHECK_DIR)/ties_undamaged.log; \
	if $(call cpt_check,$(CPT_TIES_DEF),$(CPT_TIES_NETLIST_DEF),$(CPT_TIES_SETTINGS),$$log); then status=PASS; else status=FAIL; fi; \
	grep "^spare ties: [0-9]* inputs" $$log || { grep "FAULT\|^spare ties:" $$log; echo "$@: the spare ties of $(CPT_TIES_DEF) were not judged"; exit 1; }; \
	echo "$@: the undamaged layout gives $$status with $$(grep -c "^spare tie: spare input" $$log || true) spare inputs listed"
	@input=$$($(FLOW_PYTHON) scripts/damage_spare_ties.py wire $(CPT_TIES_DEF) $(CPT_CHECK_DIR)/tie_wire.def $(CPT_CELL_LEF) $(CPT_CHECK_DIR)/ties_undamaged.log); \
	log=$(CPT_CHECK_DIR)/tie_wire.log; \
	echo "$@: Metal1 wire added on the pin of $$input"; \
	$(call cpt_check,$(CPT_CHECK_DIR)/tie_wire.def,$(CPT_TIES_NETLIST_DEF),$(CPT_TIES_SETTINGS),$$log) || true; \
	grep "^spare tie: spare input $$input " $$log || { echo "$@: $$input is not listed"; exit 1; }; \
	grep "^spare ties:" $$log; \
	echo "$@: the Metal1 wire on $$input was listed"
	@nets=$$($(FLOW_PYTHON) scripts/damage_spare_ties.py statement $(CPT_TIES_DEF) $(CPT_CHECK_DIR)/tie_statement.def); \
	set -- $$nets; \
	log=$(CPT_CHECK_DIR)/tie_statement.log; \
	echo "$@: routing removed from $$1, a via of $$2 turned"; \
	if $(call cpt_check,$(CPT_CHECK_DIR)/tie_statement.def,$(CPT_TIES_NETLIST_DEF),$(CPT_TIES_SETTINGS),$$log); then \
	  echo "$@: the layout with damaged tie net statements passed"; exit 1; \
	fi; \
	grep "^FAULT: the NETS statement of $$2 \|^FAULT: .* not routed" $$log || true; \
	grep -q "^FAULT: the NETS statement of $$2 cannot be read" $$log && grep -q "^FAULT: tie net $$1 is not routed" $$log \
	  || { echo "$@: the statement faults were not seen"; exit 1; }; \
	echo "$@: the layout with damaged tie net statements was refused"
