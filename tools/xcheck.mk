# FOUR-STATE CHECK
# The simulator runs the RTL from unknown values with the kit's SRAM and cell models, and the
# bench fails when a control output is unknown once reset has acted.
XCHECK_DIR = $(FLOW_DIR)/xcheck
XCHECK_DEFINES = $(shell $(FLOW_PYTHON) -c 'import json,sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1]))["defines"]))' $(DESIGN_JSON))
XCHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_MODELS := $(foreach m,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist,$(XCHECK_SRAM)/$(m).v)

.PHONY: xcheck xcheck-fails

# $(1) file list, $(2) RTL folder to take the files from
define xcheck_list
	@mkdir -p $(XCHECK_DIR)
	@$(FLOW_PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(f.replace("rtl/", sys.argv[2] + "/", 1) for f in d["files"]))' $(DESIGN_JSON) $(2) > $(1)
	@printf '%s\n' $(XCHECK_MODELS) "-v $(XCHECK_CELLS)/sg13g2_udp.v" "-v $(XCHECK_CELLS)/sg13g2_stdcell.v" tb/ikebana_rpe_xcheck_tb.sv >> $(1)
endef

xcheck:
	$(call xcheck_list,$(XCHECK_DIR)/files.f,rtl)
	$(SIM) sim -DFUNCTIONAL $(XCHECK_DEFINES) -nospecify -f $(XCHECK_DIR)/files.f --top ikebana_rpe_xcheck_tb > $(XCHECK_DIR)/run.log 2>&1 || { tail -20 $(XCHECK_DIR)/run.log; exit 1; }
	@grep "XCHECK PASS" $(XCHECK_DIR)/run.log

# A copy of the register file whose reg_ack has lost its reset must fail the check.
xcheck-fails:
	@mkdir -p $(XCHECK_DIR)/damaged
	cp rtl/*.sv $(XCHECK_DIR)/damaged/
	sed -i '/if (!rst_n) begin/,/end else begin/{/reg_ack *<= 1.b0;/d}' $(XCHECK_DIR)/damaged/rpe_regs.sv
	@! cmp -s rtl/rpe_regs.sv $(XCHECK_DIR)/damaged/rpe_regs.sv || { echo "xcheck-fails: the damage was not applied"; exit 1; }
	$(call xcheck_list,$(XCHECK_DIR)/damaged.f,$(XCHECK_DIR)/damaged)
	@if $(SIM) sim -DFUNCTIONAL $(XCHECK_DEFINES) -nospecify -f $(XCHECK_DIR)/damaged.f --top ikebana_rpe_xcheck_tb > $(XCHECK_DIR)/damaged.log 2>&1; then \
	  echo "xcheck-fails: the damaged copy passed"; exit 1; fi
	@grep -q "unknown register output" $(XCHECK_DIR)/damaged.log || { tail -5 $(XCHECK_DIR)/damaged.log; echo "xcheck-fails: the fault was not seen"; exit 1; }
	@echo "xcheck-fails: the damaged copy was refused"
