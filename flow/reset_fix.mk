# REGISTER RESET FIX
# Revisions A, B and B1 and the 135 MHz grade take the register reset fix of rpe_config_cdc as a metal-only change of
# their base layouts (doc/reset_fix.rst). The base layouts are rebuilt from copies of the tree with
# eco/released_rtl.patch, which puts back the held set's reload as they were first built. Each fixed layout has a
# folder of its own, whose synthesis of the tree's RTL is what sign-off compares the layout with.
RELEASED_DIR := $(BUILD)/released
RELEASED_TREE := $(RELEASED_DIR)/tree
RELEASED_B1_TREE := $(RELEASED_DIR)/b1_tree
RELEASED_INPUTS = $(sort $(wildcard rtl/*.sv)) eco/released_rtl.patch eco/b1_rtl.patch \
  designs/ikebana_rpe.json designs/ikebana_rpe_revb.json designs/ikebana_rpe_revb1_135.json

.PHONY: released-tree

# RELEASED COPIES
# The copy of A and B, the copy of B1 and the grade with B1's patch, and design files that name them.
released_json = $(FLOW_PYTHON) -c 'import json,os,sys; d=json.load(open(sys.argv[1])); \
  d["files"]=[os.path.join(sys.argv[3],"rtl",os.path.basename(f)) if "/rtl/" in "/"+f else f for f in d["files"]]; \
  json.dump(d,open(sys.argv[2],"w"),indent=2)' $(1) $(2) $(3)

released-tree:
	@mkdir -p $(RELEASED_DIR)
	@sum=$$(sha256sum $(RELEASED_INPUTS) flow/reset_fix.mk | sha256sum | cut -d' ' -f1); \
	if [ -d $(RELEASED_B1_TREE) ] && [ "$$sum" = "$$(cat $(RELEASED_DIR)/tree.sha256 2>/dev/null)" ]; then \
	  echo "released-tree: inputs unchanged"; \
	else \
	  rm -rf $(RELEASED_TREE) $(RELEASED_B1_TREE) $(RELEASED_DIR)/tree.sha256 && \
	  mkdir -p $(RELEASED_TREE) $(RELEASED_B1_TREE) && cp -r rtl $(RELEASED_TREE)/ && cp -r rtl $(RELEASED_B1_TREE)/ && \
	  for step in $(RELEASED_TREE):eco/released_rtl.patch $(RELEASED_B1_TREE):eco/released_rtl.patch $(RELEASED_B1_TREE):eco/b1_rtl.patch; do \
	    patch -d $${step%%:*} -p1 --forward --no-backup-if-mismatch < $${step#*:} > $(RELEASED_DIR)/patch.log 2>&1 \
	      || { cat $(RELEASED_DIR)/patch.log; echo "released-tree: $${step#*:} does not apply to $${step%%:*}"; exit 1; }; \
	  done && \
	  if find $(RELEASED_DIR) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "released-tree: rejected hunks"; exit 1; fi && \
	  if cmp -s rtl/rpe_config_cdc.sv $(RELEASED_TREE)/rtl/rpe_config_cdc.sv; then echo "released-tree: the copy equals the tree"; exit 1; fi && \
	  $(call released_json,designs/ikebana_rpe.json,$(RELEASED_DIR)/ikebana_rpe.json,$(RELEASED_TREE)) && \
	  $(call released_json,designs/ikebana_rpe_revb.json,$(RELEASED_DIR)/ikebana_rpe_revb.json,$(RELEASED_TREE)) && \
	  $(call released_json,designs/ikebana_rpe_revb1_135.json,$(RELEASED_DIR)/ikebana_rpe_revb1_135.json,$(RELEASED_B1_TREE)) && \
	  echo "$$sum" > $(RELEASED_DIR)/tree.sha256 && echo "released-tree: copies in $(RELEASED_DIR)"; \
	fi

# FIXED LAYOUTS
# Per configuration: folder, design file, settings, base folder, make target of the base layout, sign-off
# configuration, core period, and the layout whose outline, pins, macros and grid the fixed layout is held to.
FIX_CONFIGS := a b b1 135

fix_dir_a := $(BUILD)/flow/fix_a
fix_json_a := designs/ikebana_rpe.json
fix_settings_a :=
fix_base_a := $(REVA_FLOW_DIR)
fix_base_target_a := reva-finish
fix_config_a := $(CONFIG)
fix_period_a :=
fix_netlist_a := $(REVA_FLOW_DIR)
fix_prereq_a :=

fix_dir_b := $(BUILD)/flow/fix_b
fix_json_b := designs/ikebana_rpe_revb.json
fix_settings_b := flow/settings_revb.tcl
fix_base_b := $(REVB_FLOW_DIR)
fix_base_target_b := revb-finish
fix_config_b := $(CONFIG_B)
fix_period_b :=
fix_netlist_b := $(REVB_FLOW_DIR)
fix_prereq_b :=

fix_dir_b1 := $(BUILD)/flow/fix_b1
fix_json_b1 := $(ECO1_DESIGN_JSON)
fix_settings_b1 := flow/settings_revb.tcl
fix_base_b1 := $(ECO1_FLOW_DIR)
fix_base_target_b1 := eco1-finish
fix_config_b1 := $(CONFIG_B1)
fix_period_b1 :=
fix_netlist_b1 := $(REVB_FLOW_DIR)
fix_prereq_b1 := eco1-tree

fix_dir_135 := $(BUILD)/flow/fix_135
fix_json_135 := $(SG135_DESIGN_JSON)
fix_settings_135 := flow/settings_revb1_135.tcl
fix_base_135 := $(SG135_FLOW_DIR)
fix_base_target_135 := revb1-135-finish
fix_config_135 := $(SG135_CONFIG)
fix_period_135 = $(SG135_PERIOD)
fix_netlist_135 := $(SG135_FLOW_DIR)
fix_prereq_135 := eco1-tree

# Masks that each change redraws, the layers that its routes use (doc/reset_fix.rst). Any other layer that differs
# from the base fails the comparison.
fix_masks_a := Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
fix_masks_b := $(fix_masks_a)
fix_masks_b1 := $(fix_masks_a)
fix_masks_135 := Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3

fix_make = $(MAKE) --no-print-directory FLOW_DIR=$(fix_dir_$(1)) DESIGN_JSON=$(fix_json_$(1)) SYNTH_JSON=$(fix_json_$(1)) \
  FLOW_SETTINGS_EXTRA=$(fix_settings_$(1)) $(if $(fix_period_$(1)),RPE_CORE_PERIOD_NS=$(fix_period_$(1))) \
  FIX_START=$(fix_base_$(1))/final/$(FLOW_TOP).odb

define fix_rules
.PHONY: fix-$(1)-synth fix-$(1)-route fix-$(1)-finish fix-$(1)-gds fix-$(1)-compare fix-$(1)-mask-compare fix-$(1)-reset-order \
  fix-$(1)-reset-order-signoff

fix-$(1)-synth: $(fix_prereq_$(1))
	@echo "register reset fix of $(1) in $(fix_dir_$(1)):"
	@$$(call fix_make,$(1)) synth

fix-$(1)-route: $(fix_base_target_$(1))
	@echo "register reset fix of $(1) in $(fix_dir_$(1)):"
	@$$(call fix_make,$(1)) fix-stage-route

fix-$(1)-finish: fix-$(1)-route
	@$$(call fix_make,$(1)) fix-stage-finish

fix-$(1)-gds: fix-$(1)-finish
	@$$(call fix_make,$(1)) fix-stage-gds

# outline, pins, macros, blockages and grid of the base layout
fix-$(1)-compare:
	$$(FLOW_PYTHON) scripts/compare_layouts.py $(fix_base_$(1))/final/$$(FLOW_TOP).def $(fix_dir_$(1))/final/$$(FLOW_TOP).def

fix-$(1)-mask-compare:
	$$(PYTHON_EXE) scripts/compare_gds_layers.py $(fix_base_$(1))/final/$$(FLOW_TOP).gds $(fix_dir_$(1))/final/$$(FLOW_TOP).gds \
	  $$(FLOW_TOP) --report $(fix_dir_$(1))/final/masks.rpt --expect-changed $(fix_masks_$(1))

fix-$(1)-reset-order:
	ORDER_DEF=$(fix_dir_$(1))/final/$$(FLOW_TOP).def ORDER_OUT=$(fix_dir_$(1))/reset_order \
	  $(if $(fix_period_$(1)),RPE_CORE_PERIOD_NS=$(fix_period_$(1))) openroad -no_init -no_splash -exit scripts/reset_order.tcl

fix-$(1)-reset-order-signoff:
	ORDER_DEF=$(fix_dir_$(1))/final/$$(FLOW_TOP).def ORDER_OUT=$(fix_dir_$(1))/reset_order_signoff \
	  ORDER_PARASITICS=$$(SIGNOFF_OUT)/parasitics $(if $(fix_period_$(1)),RPE_CORE_PERIOD_NS=$(fix_period_$(1))) \
	  openroad -no_init -no_splash -exit scripts/reset_order.tcl
endef

$(foreach config,$(FIX_CONFIGS),$(eval $(call fix_rules,$(config))))

# STAGES OF A FIXED LAYOUT
# Made in the fixed layout's folder by fix_make, from the base layout's final database.
FIX_START ?=

.PHONY: fix-stage-route fix-stage-finish fix-stage-gds

fix-stage-route:
	$(call run_stage,route,flow/eco_reset.tcl flow/reset_fix.mk $(FLOW_COMMON) $(FLOW_SDC) $(FIX_START),ECO_START=$(FIX_START) ECO_CHANGES=reset ECO_PREFIX=reset_fix_ $(call stage_command,eco_reset),$(call checkpoint,route))

fix-stage-finish:
	$(call run_stage,final,flow/finish.tcl $(FLOW_COMMON) $(FLOW_SDC) $(call checkpoint,route),$(call stage_command,finish),$(call checkpoint,final))

fix-stage-gds:
	$(call run_stage,gds,scripts/merge_gds.py $(FINAL_DEF),klayout -b -zz -r scripts/merge_gds.py -rd def_file=$(FINAL_DEF) -rd out_file=$(FINAL_GDS) -rd top_name=$(FLOW_TOP),$(FINAL_GDS))

# SIGN-OFF OF THE FIXED LAYOUTS
# Each runs the sign-off command on its configuration and the own checks on its fixed layout, with the chains and
# netlist DEF of its base, since no flop or scan net changes. It compares its layout with its base and with A's fixed
# layout, its GDS with its base layer by layer, and checks the order at the held set's clock gate on both extractions.
FIX_OWN_CHECKS = $(SIGNOFF_OWN_CHECKS) fix-$(1)-compare fix-$(1)-mask-compare fix-$(1)-reset-order fix-$(1)-reset-order-signoff \
  $(if $(filter a,$(1)),,fix-compare-with-a) $(if $(filter b1,$(1)),fix-b1-mask-compare-b)
fix_check_settings = CHECK_NETLIST_DEF=$(fix_netlist_$(1))/scan_replace/$(FLOW_TOP).def \
  CHECK_USED_SPARES=$(fix_dir_$(1))/route/used_spares.txt SCAN_REPORT=$(fix_netlist_$(1))/scan_stitch/chains.txt

fix_signoff = @$(call fix_make,$(1)) SIGNOFF_PREREQ= OWN_CHECK_PREREQ= signoff-revision SIGNOFF_CONFIG=$(fix_config_$(1)) \
  SIGNOFF_OUT=$(2) SIGNOFF_OWN_CHECKS="$(call FIX_OWN_CHECKS,$(1))" $(call fix_check_settings,$(1))

# The order check must refuse A's fixed layout with a 1 Mohm wire into the AND's reset input.
fix-a-reset-order-fails:
	@status=0; ORDER_DEF=$(fix_dir_a)/final/$(FLOW_TOP).def ORDER_OUT=$(fix_dir_a)/reset_order_damaged ORDER_DAMAGE=1 \
	  openroad -no_init -no_splash -exit scripts/reset_order.tcl > $(fix_dir_a)/reset_order_damaged.log 2>&1 || status=$$?; \
	grep -E "ORDER-FAIL|bad input" $(fix_dir_a)/reset_order_damaged.log; \
	if [ $$status -eq 0 ]; then echo "fix-a-reset-order-fails: the delayed reset input passed"; exit 1; fi; \
	grep -q "ORDER-FAIL: at the slow corner held_load can rise before" $(fix_dir_a)/reset_order_damaged.log \
	  || { echo "fix-a-reset-order-fails: the inverted order was not reported"; exit 1; }
	@echo "fix-a-reset-order-fails: the delayed reset input was refused"

.PHONY: fix-compare-with-a fix-b1-mask-compare-b fix-a-reset-order-fails fix-layouts

fix-compare-with-a:
	$(FLOW_PYTHON) scripts/compare_layouts.py $(fix_dir_a)/final/$(FLOW_TOP).def $(FINAL_DEF)

# B1 with the fix against B's base layout: the masks of B1's change and of the fix together.
fix-b1-mask-compare-b:
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(REVB_FLOW_DIR)/final/$(FLOW_TOP).gds $(fix_dir_b1)/final/$(FLOW_TOP).gds \
	  $(FLOW_TOP) --report $(fix_dir_b1)/final/masks_b.rpt --expect-changed $(ECO1_MASKS)

fix-layouts: $(addprefix fix-,$(addsuffix -gds,$(FIX_CONFIGS))) $(addprefix fix-,$(addsuffix -synth,$(FIX_CONFIGS)))
