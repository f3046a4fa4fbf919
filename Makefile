# Ikebana-RPE build and check targets
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD := build
CONFIG := signoff/ikebana_rpe.toml
CONFIG_B := signoff/ikebana_rpe_revb.toml

.PHONY: all cases cases-check model-test bench mutants bench-b mutants-b early early-b ci clean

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

include tools/tools.mk
include tools/xcheck.mk
include tools/scan.mk
include tools/monitors.mk
include flow/flow.mk
include flow/revb.mk
include flow/signoff.mk
include flow/views.mk

# REVISION A FREEZE
# Revision A built from this tree must give the netlist of the frozen RTL, with the same synthesis script and constraints.
FROZEN_COMMIT := d8487f0
FROZEN_DIR := $(BUILD)/frozen

.PHONY: frozen-check frozen-check-fails

frozen-check: synth
	rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)/tree
	git archive $(FROZEN_COMMIT) rtl designs/ikebana_rpe.json | tar -x -C $(FROZEN_DIR)/tree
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

pictures: finish revb-finish
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(CURDIR)/doc/images/layout_reva.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/layout_image.tcl
	IMAGE_DEF=$(BUILD)/flow/revb/final/$(FLOW_TOP).def IMAGE_PNG=$(CURDIR)/doc/images/layout_revb.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/layout_image.tcl
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(CURDIR)/doc/images/spares.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/spare_image.tcl

# CONTINUOUS INTEGRATION
CI_STEPS := model-test cases-check frozen-check frozen-check-fails mutants mutants-b xcheck xcheck-fails place equivalence \
  scan-sim scan-sim-fails early early-b check-floorplan check-floorplan-fails revb-check-floorplan equivalence-fails compare-layouts compare-layouts-fails monitors monitors-fails

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow $(BUILD)/views
