# SIGN-OFF OF THE ROUTED LAYOUTS
# Each revision runs every check on its GDS and final DEF, then the project's own checks on the same layout. B, B1 and
# the grade also compare their final layouts with revision A's, and B2 its layout and GDS with the grade's.
SIGNOFF_CONFIG ?= $(CONFIG)
SIGNOFF_OUT ?= $(BUILD)/signoff/ikebana_rpe
SIGNOFF_CORES ?= 4
# A release run adds --release. The sign-off command takes --record only in a run without --release.
SIGNOFF_FLAGS ?=
SIGNOFF_OWN_CHECKS ?= clock-report check-floorplan-final scan-sim-final xcheck antenna-margin-route antenna-margin fill-report
CLOCK_OUT := $(FLOW_DIR)/clocks
# What the sign-off run and the own checks make first.
SIGNOFF_PREREQ ?= gds
OWN_CHECK_PREREQ ?= finish

.PHONY: signoff signoff-a signoff-b signoff-eco1 signoff-revb1-135 signoff-b2 signoff-compact signoff-revision signoff-slack \
  clock-report check-floorplan-final scan-sim-final fill-report

# The six layouts are built first, then the configurations are signed off, each with its own log, at most
# SIGNOFF_PARALLEL at a time. Four runs side by side took more than the machine's 47 GB, and the kernel killed two of
# them (run r31). The summary gives each configuration's sign-off lines and one line for each own check.
SIGNOFF_PARALLEL ?= 2

signoff:
	@start=$$(date +%s); status=0; mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory gds && $(MAKE) --no-print-directory revb-gds && \
	  $(MAKE) --no-print-directory revb1-gds && $(MAKE) --no-print-directory revb1-135-gds && \
	  $(MAKE) --no-print-directory b2-gds b2-synth && $(MAKE) --no-print-directory compact-gds \
	  || { echo "signoff: the layouts were not built"; exit 1; }; \
	running=0; \
	for entry in a:a b:b eco1:eco1 revb1-135:revb1_135 b2:b2_135 compact:compact; do \
	  if [ $$running -ge $(SIGNOFF_PARALLEL) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	  $(MAKE) --no-print-directory signoff-$${entry%%:*} > $(BUILD)/signoff/signoff_$${entry#*:}.log 2>&1 & \
	  running=$$((running + 1)); \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	for revision in a b eco1 revb1_135 b2_135 compact; do \
	  echo "=== $$revision ($(BUILD)/signoff/signoff_$$revision.log)"; \
	  grep -E "^(PASS|FAIL|ERROR|N/A|SIGNOFF|signoff:)|ANTENNA|antenna margin:|check_floorplan:|SCAN |compare_layouts:|clock_report:|density_map: (band|north)|spare ties:" $(BUILD)/signoff/signoff_$$revision.log; \
	done; \
	echo "signoff: six configurations in $$(( ($$(date +%s) - start) / 60 )) min, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

signoff-a:
	@$(reva_make) signoff-revision

signoff-b: reva-finish
	@$(revb_make) signoff-revision SIGNOFF_CONFIG=$(CONFIG_B) SIGNOFF_OUT=$(BUILD)/signoff/ikebana_rpe_revb \
	  SIGNOFF_OWN_CHECKS="$(SIGNOFF_OWN_CHECKS) compare-layouts-final"

signoff-eco1: reva-finish eco1-tree
	@$(eco1_make) signoff-revision SIGNOFF_CONFIG=$(CONFIG_B1) SIGNOFF_OUT=$(BUILD)/signoff/ikebana_rpe_revb_eco1 \
	  SIGNOFF_OWN_CHECKS="$(SIGNOFF_OWN_CHECKS) revb1-compare-layouts-final"

signoff-revb1-135: reva-finish eco1-tree
	@$(sg135_make) signoff-revision SIGNOFF_CONFIG=$(SG135_CONFIG) SIGNOFF_OUT=$(BUILD)/signoff/ikebana_rpe_revb1_135 \
	  SIGNOFF_OWN_CHECKS="$(SIGNOFF_OWN_CHECKS) revb1-135-compare-layouts-final"

# B2's sign-off is in flow/b2.mk.

# The compact derivative has no layout to compare with, so it adds the final density by region instead.
signoff-compact: compact-tree
	@$(cpt_make) signoff-revision SIGNOFF_CONFIG=$(CPT_CONFIG) SIGNOFF_OUT=$(BUILD)/signoff/ikebana_rpe_revb2_135_compact \
	  SIGNOFF_OWN_CHECKS="$(SIGNOFF_OWN_CHECKS) compact-density-final"

# The sign-off command locks runs/signoff.csv while a --record run writes it, so the two revisions can record side by
# side. A lock of the file held around the command deadlocks it.
signoff-revision: $(SIGNOFF_PREREQ)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "signoff: $$check PASS"; else echo "signoff: $$check FAILED"; status=1; fi; \
	done; \
	exit $$status

# Decap, fill and spare cells of the final layout, with their leakage from the sign-off run's power report.
fill-report: $(OWN_CHECK_PREREQ)
	$(FLOW_PYTHON) scripts/fill_report.py $(FINAL_DEF) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --power $(SIGNOFF_OUT)/power/instances.tsv | tee $(FLOW_DIR)/final/fill.rpt

# The chains of the routed netlist are those of the stitching report.
scan-sim-final: $(OWN_CHECK_PREREQ)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FLOW_DIR)/final/$(FLOW_TOP).v SCAN_DIR=$(FLOW_DIR)/scan_sim_final

signoff-slack: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only slack,electrical,clocks,routing,antenna --out $(SIGNOFF_OUT)_slack

clock-report: $(OWN_CHECK_PREREQ)
	CLOCK_DEF=$(FINAL_DEF) CLOCK_OUT=$(CLOCK_OUT) openroad -no_init -no_splash -exit scripts/clock_report.tcl

check-floorplan-final: $(OWN_CHECK_PREREQ)
	CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST_DEF=$(CHECK_NETLIST_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# STRICT ANTENNA DECK
# The kit's antenna deck counts a diode that only a higher metal joins, so a run-time copy judges every layer without it.
# antenna-strict runs it at the kit's limits, antenna-margin at 90% of them (ratio 180 where the limit is 200, 18 for
# vias), and both fail on any marker. antenna-half runs it at half the limits and lists the gates between half and the
# whole limit with their ratios, for the record; it fails only if the report can't be read.
ANTENNA_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(FINAL_GDS)
ANTENNA_OUT ?= $(FLOW_DIR)/antenna_strict
ANTENNA_THREADS ?= 4
ANTENNA_STRICT_SED = -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|"

# $(1) folder, $(2) factor on the limits (empty for the kit's own), $(3) 1 to fail on a marker.
define antenna_deck
	@mkdir -p $(1)
	test -f $(ANTENNA_GDS)
	sed $(ANTENNA_STRICT_SED) $(if $(2),-e "s/^ant_b_ratio = .*/ant_b_ratio = drc_rules['Ant_b'].to_f * $(2)/; s/^ant_d_ratio = .*/ant_d_ratio = drc_rules['Ant_d'].to_f * $(2)/") \
	  $(ANTENNA_DECK_DIR)/antenna.drc > $(1)/deck.drc
	@test $$(grep -c "area(d) > 0.16 ? 0 :" $(1)/deck.drc) -eq 1 || { echo "antenna: the deck was not made strict"; exit 1; }
	$(if $(2),@test $$(grep -c "to_f \* $(2)$$" $(1)/deck.drc) -eq 2 || { echo "antenna: the limits were not scaled by $(2)"; exit 1; })
	rm -f $(1)/antenna.lyrdb
	klayout -b -r $(1)/deck.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(FLOW_TOP) \
	  -rd report=$(abspath $(1))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(1)/run.log 2>&1
	@status=0; $(FLOW_PYTHON) scripts/antenna_report.py $(1)/antenna.lyrdb --most 0 > $(1)/summary.txt || status=$$?; \
	grep -E "worst|markers|no marker|cannot|has no" $(1)/summary.txt; \
	if [ $$status -gt 1 ] || [ $$status -eq 1 -a "$(3)" = 1 ]; then cat $(1)/summary.txt; exit 1; fi
endef

.PHONY: antenna-strict antenna-margin antenna-half

antenna-strict:
	$(call antenna_deck,$(ANTENNA_OUT),,1)

antenna-margin:
	$(call antenna_deck,$(ANTENNA_OUT)_margin,0.9,1)

antenna-half:
	$(call antenna_deck,$(ANTENNA_OUT)_half,0.5,0)

# SRAM OUTPUT LOADS
# The SRAM outputs' loads of the final layout on the sign-off run's slow parasitics (run the configuration's sign-off
# first, then e.g. make revb-sram-loads), from which the repair round's buffer lists are chosen.
.PHONY: sram-loads revb-sram-loads revb1-135-sram-loads
SRAM_LOAD_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

sram-loads:
	SRAM_LOAD_SPEF=$(SRAM_LOAD_SPEF) FLOW_DIR=$(FLOW_DIR) FLOW_SETTINGS_EXTRA=$(FLOW_SETTINGS_EXTRA) $(call pnr_command,scripts/sram_loads.tcl)

revb-sram-loads:
	@$(revb_make) sram-loads SIGNOFF_OUT=$(BUILD)/signoff/ikebana_rpe_revb

revb1-135-sram-loads:
	@$(sg135_make) sram-loads SIGNOFF_OUT=$(BUILD)/signoff/ikebana_rpe_revb1_135

# LOOP SLACK AT PLACEMENT
# The association loop and the region merge's running record, compared between the revisions.
.PHONY: loop-slack

loop-slack: place
	LOOP_DEF=$(FLOW_DIR)/detail_place/$(FLOW_TOP).def openroad -no_init -no_splash -exit scripts/loop_slack.tcl

# ANTENNA MARGIN ON THE ROUTED WIRES
# The router's own antenna check on the final DEF, with every ratio of the technology LEF scaled to 90%.
ANTENNA_CHECK_DEF ?= $(FINAL_DEF)
ANTENNA_CHECK_OUT ?= $(FLOW_DIR)/antenna_route_margin

.PHONY: antenna-margin-route

antenna-margin-route:
	test -f $(ANTENNA_CHECK_DEF)
	ANTENNA_CHECK_DEF=$(ANTENNA_CHECK_DEF) ANTENNA_FACTOR=0.9 ANTENNA_CHECK_OUT=$(ANTENNA_CHECK_OUT) \
	  openroad -no_init -no_splash -exit scripts/check_antenna_margin.tcl
