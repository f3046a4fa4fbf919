# SIGN-OFF OF THE ROUTED LAYOUT
# Every check runs on the GDS and the final DEF, then the clock report and the floorplan check on the same DEF.
SIGNOFF_OUT := $(BUILD)/signoff/ikebana_rpe
SIGNOFF_CORES ?= 8
CLOCK_OUT := $(FLOW_DIR)/clocks

.PHONY: signoff signoff-slack clock-report check-floorplan-final

signoff: gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory clock-report check-floorplan-final

signoff-slack: gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only slack,electrical,clocks,routing,antenna --out $(BUILD)/signoff/slack

clock-report: finish
	CLOCK_DEF=$(FINAL_DEF) CLOCK_OUT=$(CLOCK_OUT) openroad -no_init -no_splash -exit scripts/clock_report.tcl

check-floorplan-final: finish
	CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST_DEF=$(CHECK_NETLIST_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
