# SCAN SHIFT SIMULATION
# The simulator runs the placed and stitched netlist in shift mode with the kit's cell and SRAM
# models, and the bench flushes a pattern through every chain. The chain lengths come from the
# stitching report, so the netlist and the report must agree.
SCAN_DIR = $(FLOW_DIR)/scan_sim
SCAN_NETLIST = $(FLOW_DIR)/netlist/$(FLOW_TOP).v
SCAN_REPORT = $(FLOW_DIR)/scan_stitch/chains.txt
SCAN_TB := tb/ikebana_rpe_scan_tb.sv
SCAN_CHAIN_COUNT := 8
SCAN_THREADS ?= 4
SCAN_CUT_CHAIN ?= 3
SCAN_CUT_POSITION ?= 600
scan_command = $(SIM) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
  -f $(1) --top ikebana_rpe_scan_tb $$(cat $(SCAN_DIR)/lengths.args)

.PHONY: scan-sim scan-sim-fails scan-lengths

# $(1) file list, $(2) netlist
define scan_list
	@printf '%s\n' $(2) $(XCHECK_MODELS) "-v $(XCHECK_CELLS)/sg13g2_udp.v" "-v $(XCHECK_CELLS)/sg13g2_stdcell.v" $(SCAN_TB) > $(1)
endef

# Every line of the report must read "chain NUMBER DOMAIN LENGTH FLOPS...", with each chain once.
scan-lengths:
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: $(SCAN_NETLIST) is missing"; exit 1; }
	@test -f $(SCAN_REPORT) || { echo "scan-sim: $(SCAN_REPORT) is missing"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/lengths.args
	@awk -v chains=$(SCAN_CHAIN_COUNT) -v out=$(SCAN_DIR)/lengths.args ' \
	  $$1 != "chain" || $$2 !~ /^[0-9]+$$/ || $$4 !~ /^[0-9]+$$/ || NF != $$4 + 4 { print "scan-sim: unparsed line " NR " of the chain report"; bad = 1; next } \
	  seen[$$2]++ { print "scan-sim: chain " $$2 " is reported twice"; bad = 1 } \
	  { printf "+chain_length_%d=%d ", $$2, $$4 > out } \
	  END { for (number = 0; number < chains; number++) if (!(number in seen)) { print "scan-sim: chain " number " is not in the report"; bad = 1 } \
	        if (NR != chains) { print "scan-sim: " NR " lines in the chain report, " chains " expected"; bad = 1 } \
	        exit bad }' $(SCAN_REPORT)
	@echo "scan-sim: lengths $$(cat $(SCAN_DIR)/lengths.args)"

scan-sim: scan-lengths
	$(call scan_list,$(SCAN_DIR)/files.f,$(SCAN_NETLIST))
	@start=$$(date +%s%N); \
	$(call scan_command,$(SCAN_DIR)/files.f) > $(SCAN_DIR)/run.log 2>&1 || { tail -20 $(SCAN_DIR)/run.log; exit 1; }; \
	echo "scan-sim: simulated in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
	@grep "^chain " $(SCAN_DIR)/run.log
	@grep "SCAN PASS" $(SCAN_DIR)/run.log

# A copy of the netlist whose chain SCAN_CUT_CHAIN has the scan input of one flop tied low must fail,
# and the bench must name that chain and no other.
scan-sim-fails: scan-lengths
	@$(FLOW_PYTHON) -c 'import re,sys; \
	chain = [l.split() for l in open(sys.argv[2]) if l.split()[1] == sys.argv[3]][0]; \
	flop = "\\" + chain[4 + int(sys.argv[4])].replace("\\", "") + " "; \
	text = open(sys.argv[1]).read(); \
	start = re.search(r"sg13g2_sdf\w+ " + re.escape(flop) + r" *\(", text).start(); stop = text.index(");", start); \
	cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'"'"'b0)", text[start:stop]); \
	assert count == 1, "no single SCD pin on " + flop; \
	open(sys.argv[5], "w").write(text[:start] + cell + text[stop:]); \
	print("scan-sim-fails: SCD of " + flop + "tied low, flop " + sys.argv[4] + " of chain " + sys.argv[3])' \
	  $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_CUT_CHAIN) $(SCAN_CUT_POSITION) $(SCAN_DIR)/cut.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/cut.v || { echo "scan-sim-fails: the cut was not applied"; exit 1; }
	$(call scan_list,$(SCAN_DIR)/cut.f,$(SCAN_DIR)/cut.v)
	@if $(call scan_command,$(SCAN_DIR)/cut.f) > $(SCAN_DIR)/cut.log 2>&1; then \
	  echo "scan-sim-fails: the cut netlist passed"; exit 1; fi
	@grep "SCAN FAULT" $(SCAN_DIR)/cut.log || { tail -5 $(SCAN_DIR)/cut.log; echo "scan-sim-fails: no chain was named"; exit 1; }
	@grep -q "SCAN FAULT chain $(SCAN_CUT_CHAIN) " $(SCAN_DIR)/cut.log || { echo "scan-sim-fails: chain $(SCAN_CUT_CHAIN) was not named"; exit 1; }
	@! grep "SCAN FAULT" $(SCAN_DIR)/cut.log | grep -v "SCAN FAULT chain $(SCAN_CUT_CHAIN) " || { echo "scan-sim-fails: another chain was named"; exit 1; }
	@echo "scan-sim-fails: the cut netlist was refused on chain $(SCAN_CUT_CHAIN)"
