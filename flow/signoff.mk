# SIGN-OFF OF THE ROUTED LAYOUT
# Every check runs on the GDS and the final DEF, then the clock report and the floorplan check on the same DEF.
SIGNOFF_OUT := $(BUILD)/signoff/ikebana_rpe
SIGNOFF_CORES ?= 8
CLOCK_OUT := $(FLOW_DIR)/clocks

.PHONY: signoff signoff-slack clock-report check-floorplan-final scan-sim-final

signoff: gds
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	for check in clock-report check-floorplan-final scan-sim-final xcheck; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# The chains of the routed netlist are those of the stitching report.
scan-sim-final: finish
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FLOW_DIR)/final/$(FLOW_TOP).v SCAN_DIR=$(FLOW_DIR)/scan_sim_final

signoff-slack: gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only slack,electrical,clocks,routing,antenna --out $(BUILD)/signoff/slack

clock-report: finish
	CLOCK_DEF=$(FINAL_DEF) CLOCK_OUT=$(CLOCK_OUT) openroad -no_init -no_splash -exit scripts/clock_report.tcl

check-floorplan-final: finish
	CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST_DEF=$(CHECK_NETLIST_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
