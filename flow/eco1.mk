# REVISION B1
# B1 is a metal-only change of revision B's routed layout. Its RTL and bench are the tree's with the patches in eco/,
# applied to a copy, and its layout is B's final database with spare gates rewired by flow/eco1.tcl.
ECO1_TREE := $(BUILD)/eco1/tree
ECO1_PATCHES := eco/b1_rtl.patch eco/b1_bench.patch
ECO1_FLOW_DIR := $(BUILD)/flow/eco1
ECO1_DESIGN_JSON := designs/ikebana_rpe_revb_eco1.json
ECO1_START := $(REVB_FLOW_DIR)/final/$(FLOW_TOP).odb
ECO1_TARGETS := route finish gds

eco1_make = $(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW_DIR) DESIGN_JSON=$(ECO1_DESIGN_JSON) SYNTH_JSON=$(ECO1_DESIGN_JSON) \
  FLOW_SETTINGS_EXTRA=flow/settings_revb.tcl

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

# MASKS OF B1
# B1's base layout against B's, layer by layer: exactly the layers in ECO1_MASKS, the masks that the SoC orders
# again, must differ. B1 itself is signed off with the register reset fix (flow/reset_fix.mk).
ECO1_MASKS ?= Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4

.PHONY: eco1-mask-compare eco1-mask-compare-fails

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
