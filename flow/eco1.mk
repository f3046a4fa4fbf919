# REVISION B1
# B1's RTL and bench are the tree's with the patches in eco/, applied to a copy. Its layout is made from its own
# synthesis in a folder of its own, with B's settings and a placement cap of its own (flow/settings_revb1.tcl) and a
# copy of revision A's floorplan, as revision B's is.
ECO1_TREE := $(BUILD)/eco1/tree
ECO1_PATCHES := eco/b1_rtl.patch eco/b1_bench.patch
ECO1_FLOW_DIR := $(BUILD)/flow/revb1
ECO1_DESIGN_JSON := designs/ikebana_rpe_revb_eco1.json
ECO1_TARGETS := synth floorplan place cts route finish gds check-floorplan equivalence

eco1_make = $(MAKE) --no-print-directory FLOW_ECO_REPAIR=1 FLOW_DIR=$(ECO1_FLOW_DIR) DESIGN_JSON=$(ECO1_DESIGN_JSON) SYNTH_JSON=$(ECO1_DESIGN_JSON) \
  FLOW_SETTINGS_EXTRA=flow/settings_revb1.tcl FLOORPLAN_DEF=$(REVA_FLOW_DIR)/floorplan/$(FLOW_TOP).def REVA_FLOW_DIR=$(REVA_FLOW_DIR)

.PHONY: eco1-tree $(addprefix revb1-,$(ECO1_TARGETS)) revb1-compare-layouts revb1-compare-layouts-final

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

# LAYOUT
$(addprefix revb1-,$(ECO1_TARGETS)): eco1-tree
	@echo "revision B1 in $(ECO1_FLOW_DIR):"
	@$(eco1_make) $(patsubst revb1-%,%,$@)

# LAYOUT COMPARISON WITH REVISION A
revb1-compare-layouts: reva-place revb1-place
	$(FLOW_PYTHON) scripts/compare_layouts.py $(REVA_PLACED_DEF) $(ECO1_FLOW_DIR)/detail_place/$(FLOW_TOP).def

revb1-compare-layouts-final:
	$(FLOW_PYTHON) scripts/compare_layouts.py $(REVA_FLOW_DIR)/final/$(FLOW_TOP).def $(ECO1_FLOW_DIR)/final/$(FLOW_TOP).def
