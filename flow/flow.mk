BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
DESIGN_JSON ?= designs/ikebana_rpe.json
FLOW_TOP := ikebana_rpe
FLOW_SDC := constraints/ikebana_rpe.func.sdc
# A revision may add settings of its own, read after flow/settings.tcl and keyed with it.
FLOW_SETTINGS_EXTRA ?=
# Hook scripts that a revision's settings source join its stage keys too.
FLOW_HOOKS ?=
FLOW_COMMON := flow/settings.tcl $(FLOW_SETTINGS_EXTRA) $(FLOW_HOOKS) flow/util.tcl flow/flow.mk tools/tools.mk
FLOW_PYTHON ?= python3
FLOW_NETLIST := $(FLOW_DIR)/synth/$(FLOW_TOP).v
# The design file whose RTL this folder's synthesis reads, where it is not the configuration's own.
SYNTH_JSON ?= $(DESIGN_JSON)

.PHONY: synth floorplan place cts flow-cts route flow-route flow-eco-repair finish flow-finish gds flow-floorplan flow-scan-replace flow-pdn flow-spares flow-global-place flow-scan-stitch flow-detail-place \
        check-floorplan check-floorplan-fails

# STAGE RUNNER
# A stage runs again only when the sum of its inputs differs from the one kept beside its checkpoint.
# The thread counts join the sum, because the tools repeat a result exactly only at the same count.
# $(1) stage, $(2) input files, $(3) command, $(4) file that the stage must leave.
define run_stage
	@mkdir -p $(FLOW_DIR)/$(1)
	@sum=$$( { sha256sum $(2); echo "$(TOOL_VERSIONS) threads $(SYNTH_THREADS) $(PNR_THREADS)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$sum" = "$$(cat $(FLOW_DIR)/$(1)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIR)/$(1)/inputs.sha256 $(4); \
	  start=$$(date +%s); \
	  if ! $(3) > $(FLOW_DIR)/$(1)/run.log 2>&1 || [ ! -f $(4) ]; then \
	    tail -20 $(FLOW_DIR)/$(1)/run.log; echo "$(1): FAILED, see $(FLOW_DIR)/$(1)/run.log"; exit 1; \
	  fi; \
	  echo "$$sum" > $(FLOW_DIR)/$(1)/inputs.sha256; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

stage_command = FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SETTINGS_EXTRA=$(FLOW_SETTINGS_EXTRA) $(call pnr_command,flow/$(1).tcl)
checkpoint = $(FLOW_DIR)/$(1)/$(FLOW_TOP).odb

# SYNTHESIS
DESIGN_SOURCES = $(if $(wildcard $(SYNTH_JSON)),$(shell $(FLOW_PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(SYNTH_JSON)))

synth: $(if $(filter $(BUILD)/released/%,$(SYNTH_JSON)),released-tree)
	@test -f $(SYNTH_JSON) || { echo "synth: $(SYNTH_JSON) is missing"; exit 1; }
	$(call run_stage,synth,$(SYNTH_JSON) $(DESIGN_SOURCES) $(SYNTH_SCRIPT) $(FLOW_SDC) /opt/signoff/sdc.tcl tools/tools.mk,\
	  $(call synth_command,$(SYNTH_JSON),$(FLOW_DIR)/synth),$(FLOW_NETLIST))

# FLOORPLAN
# With FLOORPLAN_DEF set, the stage copies the floorplan of that DEF instead of planning one (see flow/revb.mk).
FLOORPLAN_DEF ?=

flow-floorplan: synth $(if $(FLOORPLAN_DEF),flow-floorplan-source)
	$(call run_stage,floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_NETLIST)$(if $(FLOORPLAN_DEF), $(FLOORPLAN_COPY_INPUTS)),$(if $(FLOORPLAN_DEF),$(floorplan_copy_command),$(call stage_command,floorplan)),$(call checkpoint,floorplan))

flow-scan-replace: flow-floorplan
	$(call run_stage,scan_replace,flow/scan_replace.tcl $(FLOW_COMMON) $(call checkpoint,floorplan),$(call stage_command,scan_replace),$(call checkpoint,scan_replace))

flow-pdn: flow-scan-replace
	$(call run_stage,pdn,flow/pdn.tcl $(FLOW_COMMON) $(call checkpoint,scan_replace),$(call stage_command,pdn),$(call checkpoint,pdn))

floorplan: flow-pdn

# SPARE CELLS
flow-spares: flow-pdn
	$(call run_stage,spares,flow/spares.tcl $(FLOW_COMMON) $(call checkpoint,pdn),$(call stage_command,spares),$(call checkpoint,spares))

# PLACEMENT
flow-global-place: flow-spares
	$(call run_stage,global_place,flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(call checkpoint,spares),$(call stage_command,global_place),$(call checkpoint,global_place))

flow-scan-stitch: flow-global-place
	$(call run_stage,scan_stitch,flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_SDC) $(call checkpoint,global_place),$(call stage_command,scan_stitch),$(call checkpoint,scan_stitch))

flow-detail-place: flow-scan-stitch
	$(call run_stage,detail_place,flow/detail_place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(call checkpoint,scan_stitch),$(call stage_command,detail_place),$(call checkpoint,detail_place))

place: flow-detail-place

# CLOCK TREE
flow-cts: flow-detail-place
	$(call run_stage,cts,flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC) $(call checkpoint,detail_place),$(call stage_command,cts),$(call checkpoint,cts))

cts: flow-cts

# ROUTING
flow-route: flow-cts
	$(call run_stage,route,flow/route.tcl $(FLOW_COMMON) $(FLOW_SDC) $(call checkpoint,cts),$(call stage_command,route),$(call checkpoint,route))

route: flow-route

# FINAL FILES
FINAL_DEF := $(FLOW_DIR)/final/$(FLOW_TOP).def
FINAL_GDS := $(FLOW_DIR)/final/$(FLOW_TOP).gds

# REPAIR ROUND
# A configuration with FLOW_ECO_REPAIR set repairs its routed layout once more, as an ECO, before the final files.
FLOW_ECO_REPAIR ?=
FINISH_FROM = $(if $(FLOW_ECO_REPAIR),eco_repair,route)

flow-eco-repair: flow-route
	$(call run_stage,eco_repair,flow/eco_repair.tcl $(FLOW_COMMON) $(FLOW_SDC) $(call checkpoint,route),$(call stage_command,eco_repair),$(call checkpoint,eco_repair))

flow-finish: $(if $(FLOW_ECO_REPAIR),flow-eco-repair,flow-route)
	$(call run_stage,final,flow/finish.tcl $(FLOW_COMMON) $(FLOW_SDC) $(call checkpoint,$(FINISH_FROM)),FINISH_FROM=$(FINISH_FROM) $(call stage_command,finish),$(call checkpoint,final))

finish: flow-finish

gds: flow-finish
	$(call run_stage,gds,scripts/merge_gds.py $(FINAL_DEF),klayout -b -zz -r scripts/merge_gds.py -rd def_file=$(FINAL_DEF) -rd out_file=$(FINAL_GDS) -rd top_name=$(FLOW_TOP),$(FINAL_GDS))

# FLOORPLAN CHECK
CHECK_DEF ?= $(FLOW_DIR)/detail_place/$(FLOW_TOP).def
CHECK_NETLIST_DEF ?= $(FLOW_DIR)/scan_replace/$(FLOW_TOP).def
DAMAGED_DEF := $(FLOW_DIR)/check/damaged.def

# A configuration may list misses of the check that stand open (CHECK_FLOORPLAN_MISSES, regular expressions in shell
# quotes, each for the text of one fault line, with the measured value written out). The step then passes only if the
# check ran to its end and failed on exactly those faults; a listed miss that is no longer seen fails it too. The
# sign-off's own check on the final layout (check-floorplan-final) lists no miss.
CHECK_FLOORPLAN_MISSES ?=
CHECK_LOG := $(FLOW_DIR)/check/check_floorplan.log

check-floorplan:
	@mkdir -p $(dir $(CHECK_LOG))
	@status=0; CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST_DEF=$(CHECK_NETLIST_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(CHECK_LOG) 2>&1 || status=$$?; \
	cat $(CHECK_LOG); \
	$(FLOW_PYTHON) scripts/listed_misses.py $(CHECK_LOG) $$status check_floorplan $(CHECK_FLOORPLAN_MISSES)

# The check must refuse a copy of the layout with one cell moved into the northeast corner, inside the notch, and a copy
# with spare group g17 removed and one input of group g03 cut from its tie cell.
DAMAGED_SPARES_DEF := $(FLOW_DIR)/check/damaged_spares.def

check-floorplan-fails:
	@mkdir -p $(dir $(DAMAGED_DEF))
	$(FLOW_PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); d=re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",t); x,y=int(d[1])-20000,int(d[2])-20000; t=re.sub(r"(- \S+ sg13g2_\S+ .*?\+ PLACED \( )\d+ \d+",lambda m:m[1]+"%d %d"%(x,y),t,count=1,flags=re.S); open(sys.argv[2],"w").write(t)' $(CHECK_DEF) $(DAMAGED_DEF)
	@if CHECK_DEF=$(DAMAGED_DEF) CHECK_NETLIST_DEF=$(CHECK_NETLIST_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(DAMAGED_DEF).log 2>&1; then \
	  echo "check-floorplan-fails: the damaged layout passed"; exit 1; \
	fi
	@grep "FAULT" $(DAMAGED_DEF).log
	@grep -q "lies in the notch" $(DAMAGED_DEF).log || { echo "check-floorplan-fails: the fault was not seen"; exit 1; }
	@echo "check-floorplan-fails: the damaged layout was refused"
	$(FLOW_PYTHON) scripts/damage_spares.py $(CHECK_DEF) $(DAMAGED_SPARES_DEF) g17 spare_g03_nand2_0/A
	@if CHECK_DEF=$(DAMAGED_SPARES_DEF) CHECK_NETLIST_DEF=$(CHECK_NETLIST_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(DAMAGED_SPARES_DEF).log 2>&1; then \
	  echo "check-floorplan-fails: the layout with damaged spares passed"; exit 1; \
	fi
	@grep "FAULT" $(DAMAGED_SPARES_DEF).log
	@grep -q "FAULT: spare group g17 is missing" $(DAMAGED_SPARES_DEF).log && grep -q "FAULT: spare input spare_g03_nand2_0/A floats" $(DAMAGED_SPARES_DEF).log \
	  || { echo "check-floorplan-fails: the spare faults were not seen"; exit 1; }
	@echo "check-floorplan-fails: the layout with damaged spares was refused"
	@# The judgement of listed misses must refuse a fault that is not listed, a listed miss that the check no longer
	@# reports, and a log that ends before the check's last line.
	@if $(FLOW_PYTHON) scripts/listed_misses.py $(DAMAGED_DEF).log 1 check_floorplan '^utilization' > $(DAMAGED_DEF).misses.log; then \
	  cat $(DAMAGED_DEF).misses.log; echo "check-floorplan-fails: an unlisted fault passed as a listed miss"; exit 1; \
	fi
	@cat $(DAMAGED_DEF).misses.log
	@grep -q "fault not listed as a miss: .* notch" $(DAMAGED_DEF).misses.log || { echo "check-floorplan-fails: the unlisted fault was not named"; exit 1; }
	@grep -v "^FAULT: " $(DAMAGED_DEF).log | sed 's/^check_floorplan: FAIL, .*/check_floorplan: PASS/' > $(DAMAGED_DEF).pass.log
	@if $(FLOW_PYTHON) scripts/listed_misses.py $(DAMAGED_DEF).pass.log 0 check_floorplan '^utilization' > $(DAMAGED_DEF).misses.log; then \
	  cat $(DAMAGED_DEF).misses.log; echo "check-floorplan-fails: a listed miss passed though the check no longer reports it"; exit 1; \
	fi
	@grep "no longer seen" $(DAMAGED_DEF).misses.log
	@grep -v "^check_floorplan: " $(DAMAGED_DEF).log > $(DAMAGED_DEF).cut.log
	@if $(FLOW_PYTHON) scripts/listed_misses.py $(DAMAGED_DEF).cut.log 1 check_floorplan 'lies in the notch' > $(DAMAGED_DEF).misses.log; then \
	  cat $(DAMAGED_DEF).misses.log; echo "check-floorplan-fails: a log without the check's last line passed"; exit 1; \
	fi
	@grep "did not finish" $(DAMAGED_DEF).misses.log
	@echo "check-floorplan-fails: the judgement of listed misses refused all three"
