# EQUIVALENCE
EQCHECK_THREADS ?= 8
EQCHECK_WALL ?= 1800
EQCHECK_NETLIST = $(FLOW_DIR)/netlist/$(FLOW_TOP).v
EQCHECK_DAMAGED_REGISTER = \u_regs.config_q[0]$$
eqcheck_command = $(FLOW_PYTHON) tools/eqcheck.py --design $(DESIGN_JSON) --synth $(FLOW_DIR)/synth \
  --netlist $(EQCHECK_NETLIST) --work $(1) --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL) \
  --synth-program $(SYNTH) --eqcheck-program $(EQCHECK)

.PHONY: flow-netlist eqcheck eqcheck-fails

flow-netlist: flow-detail-place
	$(call run_stage,netlist,flow/netlist.tcl $(FLOW_COMMON) $(call checkpoint,detail_place),$(call stage_command,netlist),$(EQCHECK_NETLIST))

eqcheck: place flow-netlist
	$(call eqcheck_command,$(FLOW_DIR)/eqcheck)

# A copy of the netlist with an inverter before the D pin of one configuration register must be found different.
eqcheck-fails: place flow-netlist
	@status=0; $(call eqcheck_command,$(FLOW_DIR)/eqcheck_fails) --damage '$(EQCHECK_DAMAGED_REGISTER)' || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eqcheck-fails: exit $$status, where the damaged netlist must end as not equivalent (1)"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(FLOW_DIR)/eqcheck_fails/run.log || { echo "eqcheck-fails: no verdict in the log"; exit 1; }
	@grep -q "suspect: eqcheck_damage " $(FLOW_DIR)/eqcheck_fails/run.log || { echo "eqcheck-fails: the inserted inverter is not among the suspects"; exit 1; }
	@echo "eqcheck-fails: the damaged netlist was refused"
