# CI LANES
# The lanes run side by side, each on CPUs of its own, and a lane runs its steps one after another. A lane's width is
# given to every thread count of the makefiles (each variable ending in _THREADS), and the sign-off command, which the
# function checks call without -j, takes one core for each CPU that it may use.
CI_DIR := $(BUILD)/ci
# The flow's stages are shared between lanes and keyed on their thread counts, so every lane runs them at one count.
CI_FLOW_THREADS := 2
CI_FLOW_THREAD_VARIABLES := SYNTH_THREADS PNR_THREADS
CI_LANES := function_a function_b benches flow_a flow_b

CI_WIDTH_function_a := 5
CI_RUN_function_a := mutants

CI_WIDTH_function_b := 5
CI_RUN_function_b := mutants-b

CI_WIDTH_benches := 2
CI_RUN_benches := eco1-tree bench-b1 bench-revb1-135 config-reset-top b2-tree compact-tree bench-b2 bench-compact b2-config-reset-sweep frame-set-top frame-set-top-fails bench-b2-fails \
  model-test cases-check xcheck xcheck-fails monitors monitors-fails config-reset-sweep config-reset-sweep-fails config-reset-top-fails

CI_WIDTH_flow_a := 2
CI_RUN_flow_a := place flow-netlist revb-place frozen-check frozen-check-fails equivalence scan-sim scan-sim-fails \
  check-floorplan check-floorplan-fails compact-place compact-check-floorplan compact-check-floorplan-fails \
  compact-equivalence early equivalence-fails early-compact

CI_WIDTH_flow_b := 1
CI_RUN_flow_b := revb1-135-place revb1-135-equivalence early-b revb-check-floorplan compare-layouts compare-layouts-fails \
  early-revb1-135 revb1-135-check-floorplan revb1-135-compare-layouts revb1-place revb1-compare-layouts

# ORDER ACROSS LANES
# A step starts once the steps that build what it reads have ended, and fails without running if one of them failed.
# Two makes must never build the same stage or the patched tree at once, so what several steps share is built by one
# step before the others start.
# B2's steps share build/b2/tree and run in one lane, bench-b2-fails last, since it replaces the copy with B1's RTL.
CI_AFTER_bench-b1 := eco1-tree
CI_AFTER_bench-revb1-135 := eco1-tree
CI_AFTER_flow-netlist := place
CI_AFTER_revb-place := place
CI_AFTER_revb1-135-place := place eco1-tree
CI_AFTER_frozen-check := place
CI_AFTER_frozen-check-fails := place
CI_AFTER_equivalence := flow-netlist
CI_AFTER_equivalence-fails := flow-netlist
CI_AFTER_scan-sim := flow-netlist
CI_AFTER_scan-sim-fails := flow-netlist
CI_AFTER_check-floorplan := place
CI_AFTER_check-floorplan-fails := place
CI_AFTER_early := place
CI_AFTER_early-b := revb-place
CI_AFTER_revb-check-floorplan := revb-place
CI_AFTER_compare-layouts := place revb-place
CI_AFTER_compare-layouts-fails := place revb-place
CI_AFTER_revb1-135-equivalence := revb1-135-place
CI_AFTER_early-revb1-135 := revb1-135-place
CI_AFTER_revb1-135-check-floorplan := revb1-135-place
CI_AFTER_revb1-135-compare-layouts := place revb1-135-place
# The compact derivative's synthesis and equivalence read its own patched tree.
CI_AFTER_compact-place := compact-tree
CI_AFTER_compact-check-floorplan := compact-place
CI_AFTER_compact-check-floorplan-fails := compact-place
CI_AFTER_compact-equivalence := compact-place
CI_AFTER_early-compact := compact-place
CI_AFTER_config-reset-top := eco1-tree
CI_AFTER_revb1-place := place eco1-tree
CI_AFTER_revb1-compare-layouts := place revb1-place

ci_items = $(foreach lane,$(CI_LANES),$(CI_RUN_$(lane)))
ci_width = $(foreach lane,$(CI_LANES),$(CI_WIDTH_$(lane)))
ci_before = $(sort $(foreach item,$(ci_items),$(CI_AFTER_$(item))))
ci_thread_variables = $(foreach variable,$(filter %_THREADS,$(.VARIABLES)),$(if $(filter file,$(origin $(variable))),$(variable)))

# $(1) lane
ci_lane = threads=$(CI_WIDTH_$(1)); cpus=$$(IFS=,; echo "$${free[*]:$$taken:$$threads}"); taken=$$((taken + threads)); \
  ( trap 'for item in $(CI_RUN_$(1)); do [ -f $(CI_DIR)/$$item.status ] || echo stopped > $(CI_DIR)/$$item.status; done' EXIT; \
    $(foreach item,$(CI_RUN_$(1)),ci_step $(item) $(CI_AFTER_$(item));) ) &

ci:
	$(if $(filter-out $(ci_items),$(CI_STEPS)),$(error ci: steps in no lane: $(filter-out $(ci_items),$(CI_STEPS))))
	$(if $(filter-out $(words $(ci_items)),$(words $(sort $(ci_items)))),$(error ci: a step is in two lanes))
	$(if $(filter-out $(ci_items),$(ci_before)),$(error ci: steps waited for but in no lane: $(filter-out $(ci_items),$(ci_before))))
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	free=($$($(PYTHON) -c 'import os; print(*sorted(os.sched_getaffinity(0)))')); \
	width=$$(( $(foreach threads,$(ci_width),$(threads) +) 0 )); \
	if [ $${#free[@]} -lt $$width ]; then echo "ci: the lanes take $$width CPUs, this run may use $${#free[@]}"; exit 1; fi; \
	ci_step() { \
	  item=$$1; shift; \
	  for before; do \
	    until [ -f $(CI_DIR)/$$before.status ]; do sleep 2; done; \
	    if [ "$$(cat $(CI_DIR)/$$before.status)" != 0 ]; then \
	      echo "ci: $$item not run, since $$before failed" | tee $(CI_DIR)/$$item.log; echo 1 > $(CI_DIR)/$$item.status; return 0; \
	    fi; \
	  done; \
	  begin=$$(date +%s); status=0; \
	  taskset -c $$cpus $(MAKE) --no-print-directory $$item $(foreach variable,$(filter-out $(CI_FLOW_THREAD_VARIABLES),$(ci_thread_variables)),$(variable)=$$threads) \
	    $(foreach variable,$(CI_FLOW_THREAD_VARIABLES),$(variable)=$(CI_FLOW_THREADS)) \
	    > $(CI_DIR)/$$item.log 2>&1 || status=$$?; \
	  echo $$status > $(CI_DIR)/$$item.status; \
	  if [ $$status -eq 0 ]; then result=passed; else result="FAILED (exit $$status)"; fi; \
	  echo "ci: $$item $$result in $$(( $$(date +%s) - begin )) s on CPUs $$cpus"; \
	}; \
	taken=0; \
	$(foreach lane,$(CI_LANES),$(call ci_lane,$(lane))) \
	wait; \
	passed=0; failed=0; failures=""; \
	for item in $(ci_items); do \
	  [ "$$(cat $(CI_DIR)/$$item.status 2>/dev/null)" = 0 ] && continue; \
	  echo "=== ci: $$item ($(CI_DIR)/$$item.log)"; tail -n 30 $(CI_DIR)/$$item.log || true; \
	done; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "ci: $(words $(CI_STEPS)) steps in $$(( ($$(date +%s) - start) / 60 )) min $$(( ($$(date +%s) - start) % 60 )) s"; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
