# Ikebana-RPE build and check targets
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD := build
CONFIG := signoff/ikebana_rpe.toml
CONFIG_B := signoff/ikebana_rpe_revb.toml
CONFIG_B1 := signoff/ikebana_rpe_revb_eco1.toml

.PHONY: all cases cases-check model-test bench mutants bench-b mutants-b bench-b1 bench-b1-fails early early-b ci clean

all: ci

# MODEL AND TEST CASES
cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/test_root_rule.py

# FUNCTION CHECKS
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants

bench-b:
	signoff run $(CONFIG_B) --only lock,design,bench --out $(BUILD)/signoff/bench_revb

mutants-b:
	signoff run $(CONFIG_B) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants_revb

# Revision B1's bench runs on the patched copy of the tree (flow/eco1.mk).
bench-b1: eco1-tree
	signoff run $(CONFIG_B1) --only lock,design,bench --out $(BUILD)/signoff/bench_revb1

# B1's expectations must fail on the RTL of B: the copy gets the bench patch alone, and the bench must report the new
# case and the VERSION register. The copy is removed afterwards, so that eco1-tree makes the patched one again.
bench-b1-fails:
	rm -rf $(ECO1_TREE) $(BUILD)/eco1/tree.sha256 && mkdir -p $(ECO1_TREE) && cp -r rtl tb $(ECO1_TREE)/
	patch -d $(ECO1_TREE) -p1 --forward --no-backup-if-mismatch < eco/b1_bench.patch
	@status=0; signoff run $(CONFIG_B1) --only lock,design,bench --out $(BUILD)/signoff/bench_revb1_fails > $(BUILD)/eco1/bench_fails.log 2>&1 || status=$$?; \
	rm -rf $(ECO1_TREE); \
	grep -E "^(FAIL|BENCH FAIL|SIGNOFF)" $(BUILD)/eco1/bench_fails.log; \
	if [ $$status -eq 0 ]; then echo "bench-b1-fails: B1's bench passed on B's RTL"; exit 1; fi; \
	grep -q "BENCH FAIL false_pair: " $(BUILD)/eco1/bench_fails.log && grep -q "BENCH FAIL registers: address 0a reads 00000000" $(BUILD)/eco1/bench_fails.log \
	  || { echo "bench-b1-fails: the bench did not fail on the new case and on VERSION"; exit 1; }
	@echo "bench-b1-fails: B1's expectations were refused by B's RTL"

include tools/tools.mk
include tools/xcheck.mk
include tools/config_reset.mk
include tools/frame_set.mk
include tools/scan.mk
include tools/monitors.mk
include flow/flow.mk
include flow/revb.mk
include flow/eco1.mk
include flow/revb1_135.mk
include flow/b2.mk
include flow/compact.mk
include flow/compact_checks.mk
include flow/released.mk
include flow/signoff.mk
include flow/views.mk

# REVISION A FREEZE
# Revision A's netlist must be that of the frozen RTL with the two mended units of the tree, the held set's reload of
# rpe_config_cdc and the frame's set of rpe_pixel_in, from the same synthesis script and constraints.
FROZEN_MENDED := rtl/rpe_config_cdc.sv rtl/rpe_pixel_in.sv
FROZEN_COMMIT := d8487f0
FROZEN_DIR := $(BUILD)/frozen

.PHONY: frozen-check frozen-check-fails

frozen-check: synth
	rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)/tree
	git archive $(FROZEN_COMMIT) rtl designs/ikebana_rpe.json | tar -x -C $(FROZEN_DIR)/tree
	cp $(FROZEN_MENDED) $(FROZEN_DIR)/tree/rtl/
	mkdir -p $(FROZEN_DIR)/tree/constraints $(FROZEN_DIR)/tree/tools
	cp $(FLOW_SDC) $(FROZEN_DIR)/tree/constraints/
	cp $(SYNTH_SCRIPT) $(FROZEN_DIR)/tree/tools/
	cd $(FROZEN_DIR)/tree && $(call synth_command,designs/ikebana_rpe.json,$(abspath $(FROZEN_DIR))/synth) > $(abspath $(FROZEN_DIR))/synth.log 2>&1
	$(PYTHON) scripts/compare_netlists.py $(FROZEN_DIR)/synth/$(FLOW_TOP).v $(FLOW_NETLIST)

# The comparison must refuse a copy of the netlist with one inverter of another drive strength.
frozen-check-fails: synth
	@mkdir -p $(FROZEN_DIR)
	sed '0,/sg13g2_inv_1 /s//sg13g2_inv_2 /' $(FLOW_NETLIST) > $(FROZEN_DIR)/damaged.v
	@if $(PYTHON) scripts/compare_netlists.py $(FLOW_NETLIST) $(FROZEN_DIR)/damaged.v > $(FROZEN_DIR)/damaged.log; then \
	  echo "frozen-check-fails: the damaged netlist passed"; exit 1; \
	fi
	@grep "NETLISTS DIFFER: 1 lines" $(FROZEN_DIR)/damaged.log
	@echo "frozen-check-fails: the damaged netlist was refused"

# CONSTRAINTS ON THE PLACED LAYOUT
early: place
	signoff run $(CONFIG) --early $(FLOW_DIR)/detail_place/$(FLOW_TOP).def --out $(BUILD)/signoff/early

early-b: revb-place
	signoff run $(CONFIG_B) --early $(BUILD)/flow/revb/detail_place/$(FLOW_TOP).def --out $(BUILD)/signoff/early_revb

# LAYOUT PICTURES
.PHONY: pictures

pictures: finish revb-finish revb1-135-finish b2-finish compact-finish
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(CURDIR)/doc/images/layout_reva.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/layout_image.tcl
	IMAGE_DEF=$(REVB_FLOW_DIR)/final/$(FLOW_TOP).def IMAGE_PNG=$(CURDIR)/doc/images/layout_revb.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/layout_image.tcl
	IMAGE_DEF=$(SG135_FLOW_DIR)/final/$(FLOW_TOP).def IMAGE_PNG=$(CURDIR)/doc/images/layout_revb1_135.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/layout_image.tcl
	IMAGE_DEF=$(CPT_FLOW_DIR)/final/$(FLOW_TOP).def IMAGE_PNG=$(CURDIR)/doc/images/layout_compact.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/layout_image.tcl
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(CURDIR)/doc/images/spares.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/spare_image.tcl
	IMAGE_DEF=$(B2_FLOW_DIR)/final/$(FLOW_TOP).def IMAGE_USED=$(B2_FLOW_DIR)/route/used_spares.txt IMAGE_NETS='eco2_*' \
	  IMAGE_RESOLUTION=0.4 IMAGE_AREA="840 0 1240 280" IMAGE_PNG=$(CURDIR)/doc/images/eco_b2.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/eco_image.tcl

# CONTINUOUS INTEGRATION
CI_STEPS := model-test cases-check frozen-check frozen-check-fails mutants mutants-b bench-b1 xcheck xcheck-fails place equivalence \
  scan-sim scan-sim-fails early early-b check-floorplan check-floorplan-fails revb-check-floorplan equivalence-fails compare-layouts compare-layouts-fails monitors monitors-fails \
  bench-revb1-135 revb1-135-place revb1-135-equivalence early-revb1-135 revb1-135-check-floorplan revb1-135-compare-layouts \
  b2-tree compact-tree bench-b2 bench-compact b2-config-reset-sweep bench-b2-fails config-reset-sweep config-reset-sweep-fails config-reset-top config-reset-top-fails \
  compact-place compact-check-floorplan compact-check-floorplan-fails compact-equivalence early-compact \
  frame-set-top frame-set-top-fails revb1-place revb1-compare-layouts

include ci.mk

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow $(BUILD)/views $(BUILD)/eco1 $(BUILD)/b2 $(BUILD)/compact $(BUILD)/ci $(BUILD)/config_reset $(BUILD)/released $(BUILD)/frame_set
