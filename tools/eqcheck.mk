# EQUIVALENCE
EQCHECK_THREADS ?= 8
EQCHECK_WALL ?= 1800
EQCHECK_NETLIST = $(FLOW_DIR)/netlist/$(FLOW_TOP).v
EQCHECK_DAMAGED_REGISTER = \u_regs.config_q[0]$$
eqcheck_command = $(FLOW_PYTHON) tools/eqcheck.py --design $(SYNTH_JSON) --synth $(FLOW_DIR)/synth \
  --netlist $(EQCHECK_NETLIST) --work $(1) --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL) \
  --synth-program $(SYNTH) --eqcheck-program $(EQCHECK)

.PHONY: flow-netlist equivalence equivalence-fails

flow-netlist: flow-detail-place
	$(call run_stage,netlist,flow/netlist.tcl $(FLOW_COMMON) $(call checkpoint,detail_place),$(call stage_command,netlist),$(EQCHECK_NETLIST))

equivalence: place flow-netlist
	$(call eqcheck_command,$(FLOW_DIR)/equivalence)

# A copy of the netlist with an inverter before the D pin of one configuration register must be found different.
equivalence-fails: place flow-netlist
	@status=0; $(call eqcheck_command,$(FLOW_DIR)/equivalence_fails) --damage '$(EQCHECK_DAMAGED_REGISTER)' || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence-fails: exit $$status, where the damaged netlist must end as not equivalent (1)"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(FLOW_DIR)/equivalence_fails/run.log || { echo "equivalence-fails: no verdict in the log"; exit 1; }
	@grep -q "suspect: eqcheck_damage " $(FLOW_DIR)/equivalence_fails/run.log || { echo "equivalence-fails: the inserted inverter is not among the suspects"; exit 1; }
	@echo "equivalence-fails: the damaged netlist was refused"
