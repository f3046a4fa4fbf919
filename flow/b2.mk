# REVISION B2 AT 135 MHZ
# ikebana_rpe_revb1_135_eco1 is a metal-only change of the speed grade's layout that makes VERSION read 2, from spare
# gates (doc/eco_b2.rst). Its RTL and bench are the tree's with B1's patches and then B2's, applied to a copy of their
# own, and its layout is the grade's final layout rewired by flow/eco_reset.tcl.
B2_TREE := $(BUILD)/b2/tree
B2_RTL_PATCHES := eco/b1_rtl.patch eco/b2_rtl.patch
B2_PATCHES := eco/b1_rtl.patch eco/b1_bench.patch eco/b2_rtl.patch eco/b2_bench.patch
B2_FLOW_DIR := $(BUILD)/flow/b2_135
B2_DESIGN_JSON := designs/ikebana_rpe_revb1_135_eco1.json
B2_CONFIG := signoff/ikebana_rpe_revb1_135_eco1.toml
B2_START := $(SG135_FLOW_DIR)/final/$(FLOW_TOP).odb

b2_make = $(MAKE) --no-print-directory FLOW_DIR=$(B2_FLOW_DIR) DESIGN_JSON=$(B2_DESIGN_JSON) SYNTH_JSON=$(B2_DESIGN_JSON) \
  FLOW_SETTINGS_EXTRA=flow/settings_revb1_135.tcl RPE_CORE_PERIOD_NS=$(SG135_PERIOD)

.PHONY: b2-tree b2-synth b2-route b2-finish b2-gds b2-stage-route b2-stage-finish b2-stage-gds bench-b2 bench-b2-fails \
  b2-config-reset-sweep

# PATCHED COPY
# Made again whenever the tree's RTL or bench or a patch changes; a patch that does not apply cleanly stops the build.
B2_TREE_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv)) $(B2_PATCHES)

# $(1) folder, $(2) checksum file, $(3) inputs, $(4) patches in order, $(5) target name
define patched_tree
	@mkdir -p $(dir $(2))
	@sum=$$(sha256sum $(3) | sha256sum | cut -d' ' -f1); \
	if [ -d $(1) ] && [ "$$sum" = "$$(cat $(2) 2>/dev/null)" ]; then \
	  echo "$(5): inputs unchanged"; \
	else \
	  rm -rf $(1) $(2) && mkdir -p $(1) && cp -r rtl tb $(1)/ && \
	  for patch in $(4); do \
	    patch -d $(1) -p1 --forward --no-backup-if-mismatch < $$patch > $(dir $(2))$$(basename $$patch).log 2>&1 \
	      || { cat $(dir $(2))$$(basename $$patch).log; echo "$(5): $$patch does not apply"; exit 1; }; \
	  done && \
	  if find $(1) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "$(5): rejected hunks"; exit 1; fi && \
	  echo "$$sum" > $(2) && echo "$(5): patched copy in $(1)"; \
	fi
endef

b2-tree:
	$(call patched_tree,$(B2_TREE),$(BUILD)/b2/tree.sha256,$(B2_TREE_INPUTS),$(B2_PATCHES),b2-tree)

# BENCH
# B2's patched bench at the grade's period (the design file's first clock).
bench-b2: b2-tree
	signoff run $(B2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench_b2

# B2's bench must fail on B1's RTL before the register reset fix: a copy with the reload of eco/released_rtl.patch,
# B1's patches and B2's bench patch, whose failures must name the register reset sweep and VERSION. The copy is removed afterwards, so that b2-tree makes
# the patched one again.
bench-b2-fails:
	rm -rf $(B2_TREE) $(BUILD)/b2/tree.sha256 && mkdir -p $(B2_TREE) && cp -r rtl tb $(B2_TREE)/
	for patch in eco/released_rtl.patch eco/b1_rtl.patch eco/b1_bench.patch eco/b2_bench.patch; do \
	  patch -d $(B2_TREE) -p1 --forward --no-backup-if-mismatch < $$patch > /dev/null || exit 1; done
	@status=0; signoff run $(B2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench_b2_fails > $(BUILD)/b2/bench_fails.log 2>&1 || status=$$?; \
	rm -rf $(B2_TREE); \
	grep -E "^(FAIL|BENCH FAIL|SIGNOFF)" $(BUILD)/b2/bench_fails.log; \
	if [ $$status -eq 0 ]; then echo "bench-b2-fails: B2's bench passed on B1's RTL"; exit 1; fi; \
	grep -q "BENCH FAIL config_reset_sweep: " $(BUILD)/b2/bench_fails.log && grep -q "BENCH FAIL registers: address 0a reads 00000001" $(BUILD)/b2/bench_fails.log \
	  || { echo "bench-b2-fails: the bench did not fail on the register reset sweep and on VERSION"; exit 1; }
	@echo "bench-b2-fails: B2's expectations were refused by B1's RTL"

# The unit sweep of the register reset over a configuration transfer, on B2's rpe_config_cdc with the B2 define.
b2-config-reset-sweep: b2-tree
	@mkdir -p $(CONFIG_RESET_DIR)/b2
	{ echo '`define RPE_REV_B2'; cat $(B2_TREE)/rtl/rpe_config_cdc.sv; } > $(CONFIG_RESET_DIR)/b2/rpe_config_cdc.sv
	$(call config_reset_run,$(CONFIG_RESET_DIR)/b2/rpe_config_cdc.sv,$(CONFIG_RESET_DIR)/b2)

# SYNTHESIS OF THE PATCHED RTL
# The netlist that equivalence compares the changed layout with; the layout is not built from it.
b2-synth: b2-tree
	@echo "revision B2 at 135 MHz in $(B2_FLOW_DIR):"
	@$(b2_make) synth

# METAL-ONLY CHANGE
b2-route: revb1-135-finish
	@echo "revision B2 at 135 MHz in $(B2_FLOW_DIR):"
	@$(b2_make) B2_START=$(B2_START) b2-stage-route

b2-finish: b2-route
	@$(b2_make) b2-stage-finish

b2-gds: b2-finish
	@$(b2_make) b2-stage-gds

b2-stage-route:
	$(call run_stage,route,flow/eco_reset.tcl flow/b2.mk $(FLOW_COMMON) $(FLOW_SDC) $(B2_START),ECO_START=$(B2_START) ECO_CHANGES=version ECO_PREFIX=eco2_ $(call stage_command,eco_reset),$(call checkpoint,route))

b2-stage-finish:
	$(call run_stage,final,flow/finish.tcl $(FLOW_COMMON) $(FLOW_SDC) $(call checkpoint,route),$(call stage_command,finish),$(call checkpoint,final))

b2-stage-gds:
	$(call run_stage,gds,scripts/merge_gds.py $(FINAL_DEF),klayout -b -zz -r scripts/merge_gds.py -rd def_file=$(FINAL_DEF) -rd out_file=$(FINAL_GDS) -rd top_name=$(FLOW_TOP),$(FINAL_GDS))

# MUTANTS
# The draw over B2's RTL, caught by B2's patched bench.
.PHONY: mutants-b2

mutants-b2: b2-tree
	signoff run $(B2_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants_b2

# SIGN-OFF OF B2
# B2 runs the sign-off command on its own configuration and the own checks of the other configurations on its final
# layout, with the grade's chains and netlist DEF, since no flop or scan net changes. It compares its final layout
# with the grade's (outline, pins, macros, blockages, grid) and its GDS with the grade's layer by layer: exactly the
# layers in B2_MASKS must differ.
B2_MASKS ?= Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
B2_OWN_CHECKS = $(SIGNOFF_OWN_CHECKS) b2-compare-layouts-final b2-mask-compare
B2_CHECK_SETTINGS := CHECK_NETLIST_DEF=$(SG135_FLOW_DIR)/scan_replace/$(FLOW_TOP).def \
  CHECK_USED_SPARES=$(B2_FLOW_DIR)/route/used_spares.txt SCAN_REPORT=$(SG135_FLOW_DIR)/scan_stitch/chains.txt

.PHONY: signoff-b2 b2-compare-layouts-final b2-mask-compare

signoff-b2: b2-gds b2-synth
	@$(b2_make) SIGNOFF_PREREQ= OWN_CHECK_PREREQ= signoff-revision SIGNOFF_CONFIG=$(B2_CONFIG) \
	  SIGNOFF_OUT=$(BUILD)/signoff/ikebana_rpe_revb1_135_eco1 SIGNOFF_OWN_CHECKS="$(B2_OWN_CHECKS)" $(B2_CHECK_SETTINGS)

b2-compare-layouts-final:
	$(FLOW_PYTHON) scripts/compare_layouts.py $(SG135_FLOW_DIR)/final/$(FLOW_TOP).def $(B2_FLOW_DIR)/final/$(FLOW_TOP).def

b2-mask-compare:
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(SG135_FLOW_DIR)/final/$(FLOW_TOP).gds $(B2_FLOW_DIR)/final/$(FLOW_TOP).gds \
	  $(FLOW_TOP) --report $(B2_FLOW_DIR)/final/masks.rpt --expect-changed $(B2_MASKS)
