# REGISTER RESET DURING A CONFIGURATION TRANSFER
# The unit testbench sweeps a register reset over a transfer at the speed grade's period and at 8.695 ns, with the
# kit's cell models. The RTL of every revision fails it (design review row 40). config-reset-sweep-fixed applies the
# proposed fix to a copy of the module and must pass, and must find the copy changed.
CONFIG_RESET_DIR = $(BUILD)/config_reset
CONFIG_RESET_FILES = rtl/rpe_pkg.sv rtl/rpe_sync.sv rtl/rpe_reset_sync.sv rtl/rpe_clock_gate.sv
CONFIG_RESET_CELLS = -v $(XCHECK_CELLS)/sg13g2_udp.v -v $(XCHECK_CELLS)/sg13g2_stdcell.v
CONFIG_RESET_PERIODS = 7.407 8.695

.PHONY: config-reset-sweep config-reset-sweep-fixed

# $(1) file of rpe_config_cdc, $(2) folder
define config_reset_run
	@mkdir -p $(2)
	@printf '%s\n' $(CONFIG_RESET_FILES) $(1) $(CONFIG_RESET_CELLS) tb/rpe_config_cdc_reset_tb.sv > $(2)/files.f
	@status=0; for period in $(CONFIG_RESET_PERIODS); do \
	  $(SIM) sim -DFUNCTIONAL -nospecify -f $(2)/files.f --top rpe_config_cdc_reset_tb +period_ns=$$period > $(2)/run_$$period.log 2>&1 || status=1; \
	  grep -E "SWEEP (PASS|FAIL:)" $(2)/run_$$period.log || { tail -5 $(2)/run_$$period.log; status=1; }; \
	done; exit $$status
endef

config-reset-sweep:
	$(call config_reset_run,rtl/rpe_config_cdc.sv,$(CONFIG_RESET_DIR)/tree)

config-reset-sweep-fixed:
	@mkdir -p $(CONFIG_RESET_DIR)/fixed
	sed 's/assign held_load        = (state == LOAD) || held_from_commit;/assign held_load        = ((state == LOAD) \&\& reg_rst_n) || held_from_commit;/' \
	  rtl/rpe_config_cdc.sv > $(CONFIG_RESET_DIR)/fixed/rpe_config_cdc.sv
	@! cmp -s rtl/rpe_config_cdc.sv $(CONFIG_RESET_DIR)/fixed/rpe_config_cdc.sv || { echo "config-reset-sweep-fixed: the fix was not applied"; exit 1; }
	$(call config_reset_run,$(CONFIG_RESET_DIR)/fixed/rpe_config_cdc.sv,$(CONFIG_RESET_DIR)/fixed)
