# SIGN-OFF OF THE ROUTED LAYOUTS
# Each revision runs every check on its GDS and final DEF, then the project's own checks on the same layout.
# Revision B also compares its final layout with revision A's.
SIGNOFF_CONFIG ?= $(CONFIG)
SIGNOFF_OUT ?= $(BUILD)/signoff/ikebana_rpe
SIGNOFF_CORES ?= 8
# A release run adds --release. The sign-off command takes --record only in a run without --release.
SIGNOFF_FLAGS ?=
SIGNOFF_OWN_CHECKS ?= clock-report check-floorplan-final scan-sim-final xcheck antenna-strict
CLOCK_OUT := $(FLOW_DIR)/clocks

.PHONY: signoff signoff-a signoff-b signoff-revision signoff-slack clock-report check-floorplan-final scan-sim-final

signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory signoff-a || status=1; \
	$(MAKE) --no-print-directory signoff-b || status=1; \
	echo "signoff: both revisions in $$(( ($$(date +%s) - start) / 60 )) min, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

signoff-a:
	@$(MAKE) --no-print-directory signoff-revision

signoff-b:
	@$(revb_make) signoff-revision SIGNOFF_CONFIG=$(CONFIG_B) SIGNOFF_OUT=$(BUILD)/signoff/ikebana_rpe_revb \
	  SIGNOFF_OWN_CHECKS="$(SIGNOFF_OWN_CHECKS) compare-layouts-final"

signoff-revision: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# The chains of the routed netlist are those of the stitching report.
scan-sim-final: finish
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FLOW_DIR)/final/$(FLOW_TOP).v SCAN_DIR=$(FLOW_DIR)/scan_sim_final

signoff-slack: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only slack,electrical,clocks,routing,antenna --out $(SIGNOFF_OUT)_slack

clock-report: finish
	CLOCK_DEF=$(FINAL_DEF) CLOCK_OUT=$(CLOCK_OUT) openroad -no_init -no_splash -exit scripts/clock_report.tcl

check-floorplan-final: finish
	CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST_DEF=$(CHECK_NETLIST_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# STRICT ANTENNA DECK
# The kit's antenna deck counts a diode that only a higher metal joins, so a run-time copy judges every layer without it.
ANTENNA_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(FINAL_GDS)
ANTENNA_OUT ?= $(FLOW_DIR)/antenna_strict
ANTENNA_THREADS ?= 4

.PHONY: antenna-strict antenna-margin

antenna-strict:
	@mkdir -p $(ANTENNA_OUT)
	test -f $(ANTENNA_GDS)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" $(ANTENNA_DECK_DIR)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	rm -f $(ANTENNA_OUT)/antenna.lyrdb
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(FLOW_TOP) \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_OUT)/run.log 2>&1
	$(FLOW_PYTHON) scripts/antenna_report.py $(ANTENNA_OUT)/antenna.lyrdb | tee $(ANTENNA_OUT)/summary.txt

# The same copy at half the limits lists the gates between half and the whole limit with their ratios, for the record.
antenna-margin:
	@mkdir -p $(ANTENNA_OUT)_margin
	test -f $(ANTENNA_GDS)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" \
	  -e "s/^ant_b_ratio = .*/ant_b_ratio = drc_rules['Ant_b'].to_f \/ 2/; s/^ant_d_ratio = .*/ant_d_ratio = drc_rules['Ant_d'].to_f \/ 2/" \
	  $(ANTENNA_DECK_DIR)/antenna.drc > $(ANTENNA_OUT)_margin/margin.drc
	@test $$(grep -c "to_f / 2" $(ANTENNA_OUT)_margin/margin.drc) -eq 2 || { echo "antenna-margin: the limits were not halved"; exit 1; }
	rm -f $(ANTENNA_OUT)_margin/antenna.lyrdb
	klayout -b -r $(ANTENNA_OUT)_margin/margin.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(FLOW_TOP) \
	  -rd report=$(abspath $(ANTENNA_OUT))_margin/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_OUT)_margin/run.log 2>&1
	@status=0; $(FLOW_PYTHON) scripts/antenna_report.py $(ANTENNA_OUT)_margin/antenna.lyrdb --most 0 > $(ANTENNA_OUT)_margin/summary.txt || status=$$?; \
	if [ $$status -gt 1 ]; then cat $(ANTENNA_OUT)_margin/summary.txt; exit 1; fi
	@grep -E "worst|markers|no marker" $(ANTENNA_OUT)_margin/summary.txt

# LOOP SLACK AT PLACEMENT
# The association loop and the region merge's running record, compared between the revisions.
.PHONY: loop-slack

loop-slack: place
	LOOP_DEF=$(FLOW_DIR)/detail_place/$(FLOW_TOP).def openroad -no_init -no_splash -exit scripts/loop_slack.tcl
