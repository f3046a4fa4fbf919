# BOUND MONITORS
# The simulator runs the testbench with tb/ikebana_rpe_monitors.sv bound inside the RTL, with the
# kit's SRAM and cell models. The sign-off command refuses a bench that reaches inside the design,
# so these runs are made here. Each design file gets its own folder, so both revisions can be kept.
MONITORS_DIR = $(FLOW_DIR)/monitors/$(basename $(notdir $(DESIGN_JSON)))
MONITORS_RUNS ?= regions reg_reset reset_sweep
MONITORS_FAILS_RUN ?= reg_reset
MONITORS_THREADS ?= 4
monitors_options = -DFUNCTIONAL $(XCHECK_DEFINES) -nospecify --timescale 1ns/1ps -f $(1) --top ikebana_rpe_tb

.PHONY: monitors monitors-fails

# $(1) file list, $(2) RTL folder to take the files from
define monitors_list
	@mkdir -p $(MONITORS_DIR)
	@$(FLOW_PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(f.replace("rtl/", sys.argv[2] + "/", 1) for f in d["files"]))' $(DESIGN_JSON) $(2) > $(1)
	@printf '%s\n' $(XCHECK_MODELS) "-v $(XCHECK_CELLS)/sg13g2_udp.v" "-v $(XCHECK_CELLS)/sg13g2_stdcell.v" \
	  tb/ikebana_rpe_tb.sv tb/ikebana_rpe_monitors.sv >> $(1)
endef

# A bind whose target module is missing is only a warning, so it fails the build here.
# $(1) file list, $(2) log
define monitors_build
	$(SIM) elab $(call monitors_options,$(1)) > $(2) 2>&1 || { tail -20 $(2); echo "monitors: the build failed"; exit 1; }
	@! grep "target of this bind does not exist" $(2) || { echo "monitors: a monitor is not bound"; exit 1; }
endef

# A run passes with exit 0, no error message and the pass line last.
# $(1) file list, $(2) run, $(3) log name without suffix
monitors_run = $(SIM) sim $(call monitors_options,$(1)) --threads $(MONITORS_THREADS) --build-threads $(MONITORS_THREADS) \
  --stop-after-errors 10 +test=$(2) > $(3).log 2> $(3).err && \
  ! grep -q "^ERROR" $(3).log && [ "$$(tail -n 1 $(3).log)" = "BENCH PASS" ]

monitors:
	$(call monitors_list,$(MONITORS_DIR)/files.f,rtl)
	$(call monitors_build,$(MONITORS_DIR)/files.f,$(MONITORS_DIR)/build.log)
	@failed=""; \
	for run in $(MONITORS_RUNS); do \
	  start=$$(date +%s%N); \
	  if $(call monitors_run,$(MONITORS_DIR)/files.f,$$run,$(MONITORS_DIR)/$$run); then \
	    echo "monitors: $$run passed in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	  else \
	    grep -m 4 -A 1 "^ERROR" $(MONITORS_DIR)/$$run.log || tail -n 5 $(MONITORS_DIR)/$$run.log $(MONITORS_DIR)/$$run.err || true; \
	    echo "monitors: $$run failed, see $(MONITORS_DIR)/$$run.log"; failed="$$failed $$run"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "monitors: failed:$$failed"; exit 1; }

# A copy of the RTL whose 512x32 wrapper clocks port B on the falling edge must fail the run,
# with the clock monitor naming a column-state bank.
monitors-fails:
	@mkdir -p $(MONITORS_DIR)/damaged
	cp rtl/*.sv $(MONITORS_DIR)/damaged/
	sed -i 's/^\( *\.B_CLK *\)(clk)/\1(!clk)/' $(MONITORS_DIR)/damaged/rpe_sram_tp512x32.sv
	@! cmp -s rtl/rpe_sram_tp512x32.sv $(MONITORS_DIR)/damaged/rpe_sram_tp512x32.sv || { echo "monitors-fails: the damage was not applied"; exit 1; }
	$(call monitors_list,$(MONITORS_DIR)/damaged.f,$(MONITORS_DIR)/damaged)
	$(call monitors_build,$(MONITORS_DIR)/damaged.f,$(MONITORS_DIR)/damaged_build.log)
	@if $(call monitors_run,$(MONITORS_DIR)/damaged.f,$(MONITORS_FAILS_RUN),$(MONITORS_DIR)/damaged); then \
	  echo "monitors-fails: the damaged copy passed"; exit 1; fi
	@grep -m 1 "u_column_tracker\..*B_CLK rose while A_CLK was 0" $(MONITORS_DIR)/damaged.log || \
	  { tail -n 5 $(MONITORS_DIR)/damaged.log; echo "monitors-fails: the clock monitor did not report"; exit 1; }
	@echo "monitors-fails: the damaged copy was refused"
