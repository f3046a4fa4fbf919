# REVISION B1
# B1 is a metal-only change of revision B's routed layout. Its RTL and bench are the tree's with the patches in eco/,
# applied to a copy, and its layout is B's final database with spare gates rewired by flow/eco1.tcl.
ECO1_TREE := $(BUILD)/eco1/tree
ECO1_PATCHES := eco/b1_rtl.patch eco/b1_bench.patch
ECO1_FLOW_DIR := $(BUILD)/flow/eco1
ECO1_DESIGN_JSON := designs/ikebana_rpe_revb_eco1.json
ECO1_START := $(REVB_FLOW_DIR)/final/$(FLOW_TOP).odb
ECO1_TARGETS := synth route finish gds

eco1_make = $(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW_DIR) DESIGN_JSON=$(ECO1_DESIGN_JSON) FLOW_SETTINGS_EXTRA=flow/settings_revb.tcl

.PHONY: eco1-tree $(addprefix eco1-,$(ECO1_TARGETS)) eco1-stage-route eco1-stage-finish eco1-stage-gds

# PATCHED COPY
# The copy is made again whenever the tree's RTL, bench or a patch changes, and a patch that does not apply cleanly
# stops the build.
ECO1_TREE_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO1_PATCHES)

eco1-tree:
	@mkdir -p $(BUILD)/eco1
	@sum=$$(sha256sum $(ECO1_TREE_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -d $(ECO1_TREE) ] && [ "$$sum" = "$$(cat $(BUILD)/eco1/tree.sha256 2>/dev/null)" ]; then \
	  echo "eco1-tree: inputs unchanged"; \
	else \
	  rm -rf $(ECO1_TREE) $(BUILD)/eco1/tree.sha256 && mkdir -p $(ECO1_TREE) && cp -r rtl tb $(ECO1_TREE)/ && \
	  for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_TREE) -p1 --forward --no-backup-if-mismatch < $$patch > $(BUILD)/eco1/$$(basename $$patch).log 2>&1 \
	      || { cat $(BUILD)/eco1/$$(basename $$patch).log; echo "eco1-tree: $$patch does not apply"; exit 1; }; \
	  done && \
	  if find $(ECO1_TREE) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco1-tree: rejected hunks"; exit 1; fi && \
	  echo "$$sum" > $(BUILD)/eco1/tree.sha256 && echo "eco1-tree: patched copy in $(ECO1_TREE)"; \
	fi

# SYNTHESIS OF THE PATCHED RTL
# The netlist is what equivalence compares the changed layout with; the layout itself is not built from it.
eco1-synth: eco1-tree
	@echo "revision B1 in $(ECO1_FLOW_DIR):"
	@$(eco1_make) synth

# METAL-ONLY CHANGE
eco1-route: revb-finish
	@echo "revision B1 in $(ECO1_FLOW_DIR):"
	@$(eco1_make) ECO1_START=$(ECO1_START) eco1-stage-route

eco1-finish: eco1-route
	@$(eco1_make) eco1-stage-finish

eco1-gds: eco1-finish
	@$(eco1_make) eco1-stage-gds

eco1-stage-route:
	$(call run_stage,route,flow/eco1.tcl $(FLOW_COMMON) $(FLOW_SDC) $(ECO1_START),ECO1_START=$(ECO1_START) $(call stage_command,eco1),$(call checkpoint,route))

eco1-stage-finish:
	$(call run_stage,final,flow/finish.tcl $(FLOW_COMMON) $(FLOW_SDC) $(call checkpoint,route),$(call stage_command,finish),$(call checkpoint,final))

eco1-stage-gds:
	$(call run_stage,gds,scripts/merge_gds.py $(FINAL_DEF),klayout -b -zz -r scripts/merge_gds.py -rd def_file=$(FINAL_DEF) -rd out_file=$(FINAL_GDS) -rd top_name=$(FLOW_TOP),$(FINAL_GDS))

# SIGN-OFF OF B1
# B1 runs the sign-off command on its own configuration and the own checks of the other revisions on its final
# layout. Its chains and netlist DEF are B's, since no flop or scan net changes. Instead of B's layout comparison it
# compares its pins and macros with A's final layout, and its GDS with B's layer by layer: exactly the layers in
# ECO1_MASKS, the masks that the SoC orders again, must differ.
ECO1_MASKS ?= Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
ECO1_OWN_CHECKS = $(SIGNOFF_OWN_CHECKS) eco1-compare-layouts-final eco1-mask-compare
ECO1_CHECK_SETTINGS := CHECK_NETLIST_DEF=$(REVB_FLOW_DIR)/scan_replace/$(FLOW_TOP).def \
  CHECK_USED_SPARES=$(ECO1_FLOW_DIR)/route/used_spares.txt SCAN_REPORT=$(REVB_FLOW_DIR)/scan_stitch/chains.txt

.PHONY: signoff-eco1 eco1-compare-layouts-final eco1-mask-compare eco1-mask-compare-fails

# The stages of B1 are made by eco1-gds. The empty prerequisites keep the sign-off run and the own checks, and every
# make below them, from making the flow's own stages in B1's folder.
signoff-eco1: eco1-gds eco1-synth
	@$(eco1_make) SIGNOFF_PREREQ= OWN_CHECK_PREREQ= signoff-revision SIGNOFF_CONFIG=signoff/ikebana_rpe_revb_eco1.toml \
	  SIGNOFF_OUT=$(BUILD)/signoff/ikebana_rpe_revb_eco1 SIGNOFF_OWN_CHECKS="$(ECO1_OWN_CHECKS)" $(ECO1_CHECK_SETTINGS)

eco1-compare-layouts-final:
	$(FLOW_PYTHON) scripts/compare_layouts.py $(REVA_FLOW_DIR)/final/$(FLOW_TOP).def $(ECO1_FLOW_DIR)/final/$(FLOW_TOP).def

eco1-mask-compare:
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(REVB_FLOW_DIR)/final/$(FLOW_TOP).gds $(ECO1_FLOW_DIR)/final/$(FLOW_TOP).gds \
	  $(FLOW_TOP) --report $(ECO1_FLOW_DIR)/final/masks.rpt --expect-changed $(ECO1_MASKS)

# The comparison must refuse a copy of B's GDS with one Metal2 box moved and one Via2 square added when only Metal2 is
# expected to change, and name Via2.
eco1-mask-compare-fails:
	@mkdir -p $(ECO1_FLOW_DIR)/masks_damaged
	$(PYTHON_EXE) scripts/damage_gds.py $(REVB_FLOW_DIR)/final/$(FLOW_TOP).gds $(ECO1_FLOW_DIR)/masks_damaged/damaged.gds $(FLOW_TOP)
	@status=0; $(PYTHON_EXE) scripts/compare_gds_layers.py $(REVB_FLOW_DIR)/final/$(FLOW_TOP).gds $(ECO1_FLOW_DIR)/masks_damaged/damaged.gds \
	  $(FLOW_TOP) --report $(ECO1_FLOW_DIR)/masks_damaged/masks.rpt --expect-changed Metal2 > $(ECO1_FLOW_DIR)/masks_damaged/run.log 2>&1 || status=$$?; \
	tail -3 $(ECO1_FLOW_DIR)/masks_damaged/run.log; \
	if [ $$status -ne 1 ]; then echo "eco1-mask-compare-fails: exit $$status, where the damaged copy must fail (1)"; exit 1; fi; \
	grep -q "changed without being expected: Via2.drawing" $(ECO1_FLOW_DIR)/masks_damaged/run.log \
	  || { echo "eco1-mask-compare-fails: Via2 was not named"; exit 1; }
	@echo "eco1-mask-compare-fails: the damaged copy was refused"
