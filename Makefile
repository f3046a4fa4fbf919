# Ikebana-RPE build and check targets
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD := build
CONFIG := signoff/ikebana_rpe.toml
CONFIG_B := signoff/ikebana_rpe_revb.toml

.PHONY: all cases cases-check model-test bench mutants early ci picture clean

all: ci

# MODEL AND TEST CASES
cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

model-test:
	$(PYTHON) model/test_model.py

# FUNCTION CHECKS
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants

include tools/tools.mk
include tools/xcheck.mk
include tools/scan.mk
include flow/flow.mk
include flow/signoff.mk

# CONSTRAINTS ON THE PLACED LAYOUT
early: place
	signoff run $(CONFIG) --early $(FLOW_DIR)/detail_place/$(FLOW_TOP).def --out $(BUILD)/signoff/early

# LAYOUT PICTURE
picture: finish
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(CURDIR)/doc/images/layout_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/layout_image.tcl

# CONTINUOUS INTEGRATION
CI_STEPS := model-test cases-check mutants xcheck xcheck-fails place eqcheck scan-sim scan-sim-fails early check-floorplan check-floorplan-fails eqcheck-fails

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
	rm -rf $(BUILD)/signoff $(BUILD)/flow
