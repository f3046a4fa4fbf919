# REGISTER RESET DURING A CONFIGURATION TRANSFER
# The unit testbench sweeps a register reset over a transfer at the speed grade's period and at 8.695 ns, with the
# kit's cell models. The core must hold the first set or the second at every offset. config-reset-sweep-fails runs it
# on the released copy of rpe_config_cdc, which must fail.
CONFIG_RESET_DIR = $(BUILD)/config_reset
CONFIG_RESET_FILES = rtl/rpe_pkg.sv rtl/rpe_sync.sv rtl/rpe_reset_sync.sv rtl/rpe_clock_gate.sv
CONFIG_RESET_CELLS = -v $(XCHECK_CELLS)/sg13g2_udp.v -v $(XCHECK_CELLS)/sg13g2_stdcell.v
CONFIG_RESET_PERIODS = 7.407 8.695

.PHONY: config-reset-sweep config-reset-sweep-fails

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

config-reset-sweep-fails: released-tree
	@mkdir -p $(CONFIG_RESET_DIR)
	@status=0; $(MAKE) --no-print-directory config-reset-sweep-released > $(CONFIG_RESET_DIR)/released.log 2>&1 || status=$$?; \
	grep -E "SWEEP (PASS|FAIL:)" $(CONFIG_RESET_DIR)/released.log || true; \
	if [ $$status -eq 0 ]; then echo "config-reset-sweep-fails: the released copy passed"; exit 1; fi; \
	[ $$(grep -c "SWEEP FAIL: " $(CONFIG_RESET_DIR)/released.log) -eq 2 ] \
	  || { echo "config-reset-sweep-fails: the released copy did not fail at both periods"; exit 1; }
	@echo "config-reset-sweep-fails: the released copy was refused"

.PHONY: config-reset-sweep-released

config-reset-sweep-released:
	$(call config_reset_run,$(BUILD)/released/tree/rtl/rpe_config_cdc.sv,$(CONFIG_RESET_DIR)/released)

# REGISTER RESET DURING A TRANSFER, WHOLE ENGINE
# The top-level testbench sweeps a register reset over the transfer of set B over set A, and checks the core's set
# and two frames' proposals and counters against its own runs of each set. Each run takes the RTL and defines of its
# design file, with the kit's SRAM and cell models. On the released RTL (released-tree) every run must fail with the
# core on the reset values.
CONFIG_RESET_TOP_DIR = $(CONFIG_RESET_DIR)/top
CONFIG_RESET_TOP_THREADS ?= 4
CONFIG_RESET_TOP_RUNS = a:designs/ikebana_rpe.json:8.695:$(BUILD)/released/tree/rtl \
  b:designs/ikebana_rpe_revb.json:8.695:$(BUILD)/released/tree/rtl \
  b1:designs/ikebana_rpe_revb_eco1.json:8.695:$(BUILD)/released/b1_tree/rtl \
  grade:designs/ikebana_rpe_revb1_135.json:7.407:$(BUILD)/released/b1_tree/rtl

.PHONY: config-reset-top config-reset-top-fails

# $(1) folder, $(2) design file, $(3) clk_core period, $(4) RTL folder in place of the design file's, or empty
config_reset_top_run = mkdir -p $(1) && \
  $(FLOW_PYTHON) -c 'import json,re,sys; d=json.load(open(sys.argv[1])); print("\n".join(re.sub(r"^(.*/)?rtl/", sys.argv[2] + "/", f) if sys.argv[2] else f for f in d["files"]))' $(2) "$(4)" > $(1)/files.f && \
  printf '%s\n' $(XCHECK_MODELS) $(CONFIG_RESET_CELLS) tb/ikebana_rpe_config_reset_tb.sv >> $(1)/files.f && \
  $(SIM) sim -DFUNCTIONAL $$($(FLOW_PYTHON) -c 'import json,sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1]))["defines"]))' $(2)) \
    -nospecify --timescale 1ns/1ps -f $(1)/files.f --top ikebana_rpe_config_reset_tb +period_ns=$(3) \
    --threads $(CONFIG_RESET_TOP_THREADS) --build-threads $(CONFIG_RESET_TOP_THREADS) > $(1)/run.log 2>&1

config-reset-top: eco1-tree
	@failed=""; \
	for run in $(CONFIG_RESET_TOP_RUNS); do \
	  IFS=: read -r name design period released <<< "$$run"; \
	  folder=$(CONFIG_RESET_TOP_DIR)/$$name; start=$$(date +%s%N); status=0; \
	  $(call config_reset_top_run,$$folder,$$design,$$period,) || status=$$?; \
	  echo "config-reset-top $$name ($$(( ($$(date +%s%N) - start) / 1000000 )) ms): $$(grep -E '^CONFIG RESET (PASS|FAIL):' $$folder/run.log || echo 'no summary line')"; \
	  if [ $$status -ne 0 ] || ! grep -q "^CONFIG RESET PASS:" $$folder/run.log; then \
	    grep -m 8 "^POINT FAIL" $$folder/run.log || tail -n 5 $$folder/run.log; failed="$$failed $$name"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "config-reset-top: failed:$$failed, see $(CONFIG_RESET_TOP_DIR)"; exit 1; }

# The released copies must fail, and the summary must name a reset after which the core ran the reset values.
config-reset-top-fails: released-tree
	@passed=""; \
	for run in $(CONFIG_RESET_TOP_RUNS); do \
	  IFS=: read -r name design period released <<< "$$run"; \
	  folder=$(CONFIG_RESET_TOP_DIR)/released_$$name; start=$$(date +%s%N); status=0; \
	  $(call config_reset_top_run,$$folder,$$design,$$period,$$released) || status=$$?; \
	  echo "config-reset-top-fails $$name ($$(( ($$(date +%s%N) - start) / 1000000 )) ms): $$(grep -E '^CONFIG RESET (PASS|FAIL):' $$folder/run.log || echo 'no summary line')"; \
	  if [ $$status -eq 0 ] || ! grep -q "^CONFIG RESET FAIL: .*the core took the reset values at [0-9]" $$folder/run.log; then \
	    tail -n 5 $$folder/run.log; passed="$$passed $$name"; \
	  fi; \
	done; \
	[ -z "$$passed" ] || { echo "config-reset-top-fails: not refused:$$passed, see $(CONFIG_RESET_TOP_DIR)"; exit 1; }
	@echo "config-reset-top-fails: the released RTL was refused in every run"
