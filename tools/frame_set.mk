# FRAME SET AGAINST A LATE COMMIT
# The top-level testbench commits a new DENSITY while accepted frames wait in the input stage, and checks that every
# frame runs on the set that the core held when its first beat was transferred. Each run takes the RTL and defines of
# its design file, with the kit's SRAM and cell models. frame-set-top-fails runs it on copies of each configuration's
# RTL with rpe_pixel_in as it was before the mend, and every run must fail on a frame that ran on the wrong set.
FRAME_SET_DIR = $(BUILD)/frame_set
FRAME_SET_THREADS ?= 4
FRAME_SET_TB := tb/ikebana_rpe_frame_set_tb.sv
FRAME_SET_RELEASED := 2506bad
FRAME_SET_RUNS = a:designs/ikebana_rpe.json:8.695:rtl \
  b:designs/ikebana_rpe_revb.json:8.695:rtl \
  b1:designs/ikebana_rpe_revb_eco1.json:8.695:$(ECO1_TREE)/rtl \
  grade:designs/ikebana_rpe_revb1_135.json:7.407:$(ECO1_TREE)/rtl \
  b2:designs/ikebana_rpe_revb1_135_eco1.json:7.407:$(B2_TREE)/rtl \
  compact:designs/ikebana_rpe_revb2_135_compact.json:7.407:$(CPT_TREE)/rtl

.PHONY: frame-set-top frame-set-top-fails

# $(1) folder, $(2) design file, $(3) clk_core period, $(4) RTL folder in place of the design file's, or empty
frame_set_run = mkdir -p $(1) && \
  $(FLOW_PYTHON) -c 'import json,re,sys; d=json.load(open(sys.argv[1])); print("\n".join(re.sub(r"^(.*/)?rtl/", sys.argv[2] + "/", f) if sys.argv[2] else f for f in d["files"]))' $(2) "$(4)" > $(1)/files.f && \
  printf '%s\n' $(XCHECK_MODELS) $(CONFIG_RESET_CELLS) $(FRAME_SET_TB) >> $(1)/files.f && \
  $(SIM) sim -DFUNCTIONAL $$($(FLOW_PYTHON) -c 'import json,sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1]))["defines"]))' $(2)) \
    -nospecify --timescale 1ns/1ps -f $(1)/files.f --top ikebana_rpe_frame_set_tb +period_ns=$(3) \
    --threads $(FRAME_SET_THREADS) --build-threads $(FRAME_SET_THREADS) > $(1)/run.log 2>&1

frame-set-top: eco1-tree b2-tree compact-tree
	@failed=""; \
	for run in $(FRAME_SET_RUNS); do \
	  IFS=: read -r name design period folder <<< "$$run"; \
	  output=$(FRAME_SET_DIR)/$$name; start=$$(date +%s%N); status=0; \
	  $(call frame_set_run,$$output,$$design,$$period,) || status=$$?; \
	  echo "frame-set-top $$name ($$(( ($$(date +%s%N) - start) / 1000000 )) ms): $$(grep -E '^FRAME SET (PASS|FAIL):' $$output/run.log || echo 'no summary line')"; \
	  if [ $$status -ne 0 ] || ! grep -q "^FRAME SET PASS:" $$output/run.log; then \
	    tail -n 5 $$output/run.log; failed="$$failed $$name"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "frame-set-top: failed:$$failed, see $(FRAME_SET_DIR)"; exit 1; }

# Each copy takes the configuration's RTL folder, patched copies included, with the file of the release in place of
# rpe_pixel_in. The summary must name a frame that ran on the wrong DENSITY.
frame-set-top-fails: eco1-tree b2-tree compact-tree
	@passed=""; \
	for run in $(FRAME_SET_RUNS); do \
	  IFS=: read -r name design period folder <<< "$$run"; \
	  output=$(FRAME_SET_DIR)/released_$$name; start=$$(date +%s%N); status=0; \
	  rm -rf $$output && mkdir -p $$output && cp -r $$folder $$output/rtl; \
	  git show $(FRAME_SET_RELEASED):rtl/rpe_pixel_in.sv > $$output/rtl/rpe_pixel_in.sv \
	    || { echo "frame-set-top-fails: no rpe_pixel_in at $(FRAME_SET_RELEASED)"; exit 1; }; \
	  if cmp -s $$folder/rpe_pixel_in.sv $$output/rtl/rpe_pixel_in.sv; then \
	    echo "frame-set-top-fails: $$name's copy of rpe_pixel_in equals its configuration's"; exit 1; \
	  fi; \
	  $(call frame_set_run,$$output,$$design,$$period,$$output/rtl) || status=$$?; \
	  echo "frame-set-top-fails $$name ($$(( ($$(date +%s%N) - start) / 1000000 )) ms): $$(grep -E '^FRAME SET (PASS|FAIL):' $$output/run.log | cut -c 1-400 || echo 'no summary line')"; \
	  if [ $$status -eq 0 ] || ! grep -Eq "^FRAME SET FAIL: .*frame [0-9]+ \(.*\) ran on DENSITY [0-9]+" $$output/run.log; then \
	    tail -n 5 $$output/run.log; passed="$$passed $$name"; \
	  fi; \
	done; \
	[ -z "$$passed" ] || { echo "frame-set-top-fails: not refused:$$passed, see $(FRAME_SET_DIR)"; exit 1; }
	@echo "frame-set-top-fails: the RTL before the mend was refused in every run"
