# HAND-OFF VIEWS
# Each configuration's views are written from its own final layout into build/views/a, b, b1, b1_135, b2_135 or compact.
VIEWS_REVISION ?= a
VIEWS_DIR ?= $(BUILD)/views/$(VIEWS_REVISION)
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_TOLERANCE_NS ?= 0.005
NOTCH_UM := 732.8 525.2
# A plain outline (VIEWS_OUTLINE=plain) has no notch, and its abstract is drawn and checked over the whole die.
# The option of abstract_lef.py carries its own leading space, so the command of a notched outline stays as it was.
VIEWS_OUTLINE ?= notch
$(if $(filter-out notch plain,$(VIEWS_OUTLINE)),$(error VIEWS_OUTLINE must be notch or plain, not $(VIEWS_OUTLINE)))
abstract_outline = $(if $(filter plain,$(VIEWS_OUTLINE)), --no-notch)
check_outline = $(if $(filter plain,$(VIEWS_OUTLINE)),--no-notch,--notch $(NOTCH_UM))
# The sign-off corners take the nominal extraction with its capacitance times 1.12 (slow) and 0.88 (fast).
SPEF_SCALE_slow := 1.12
SPEF_SCALE_fast := 0.88
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Sample ports and their clocks, for the timing agreement of the models with the block.
VIEW_SAMPLES_func := pix_valid clk_core pix_data[0] clk_core pix_data[31] clk_core prop_tready clk_core \
  reg_req clk_reg reg_addr[0] clk_reg reg_wdata[0] clk_reg \
  pix_ready clk_core prop_tvalid clk_core prop_tdata[0] clk_core prop_tlast clk_core \
  reg_ack clk_reg reg_rdata[0] clk_reg reg_irq clk_reg
VIEW_SAMPLES_shift := scan_in[0] clk_core scan_in[6] clk_core scan_in[7] clk_reg \
  scan_out[0] clk_core scan_out[6] clk_core scan_out[7] clk_reg

views_session = VIEW_SAMPLES_func="$(VIEW_SAMPLES_func)" VIEW_SAMPLES_shift="$(VIEW_SAMPLES_shift)" FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) FLOW_SETTINGS_EXTRA=$(FLOW_SETTINGS_EXTRA) $(call pnr_command,$(1))

.PHONY: help views views-a views-b views-b1 views-b1-135 views-b2-135 views-revision views-compare views-check views-check-fails \
  views-compact views-compact-fails views-compact-damaged

help:
	@echo "make ci              checks of every landing (model, bench, mutants, placement, equivalence, scan, floorplan)"
	@echo "make gds             revision A to GDS in build/flow (revb-gds: revision B in build/flow/revb)"
	@echo "make revb1-gds       revision B1 in build/flow/revb1"
	@echo "make revb1-135-gds   the 135 MHz speed grade of B1 in build/flow/revb1_135"
	@echo "make b2-gds          revision B2 at 135 MHz in build/flow/b2_135"
	@echo "make compact-gds     the compact derivative of B2 at 135 MHz in its own outline, in build/flow/compact"
	@echo "make compact-trial   its trial placement and global route, with the density map by region"
	@echo "make signoff         the six configurations to GDS, the sign-off command and the project's own checks"
	@echo "make views           hand-off views of the six configurations (a, b, b1, b1_135, b2_135, compact), each checked:"
	@echo "                       build/views/{a,b,b1,b1_135,b2_135}/ikebana_rpe.gds                            merged GDS"
	@echo "                       build/views/{a,b,b1,b1_135,b2_135}/ikebana_rpe.lef                            LEF abstract"
	@echo "                       build/views/{a,b,b1,b1_135,b2_135}/ikebana_rpe_{slow,fast}_{func,shift}.lib   Liberty models"
	@echo "                       build/views/{a,b,b1,b1_135,b2_135}/ikebana_rpe.v                              netlist without physical-only cells"
	@echo "                       build/views/{a,b,b1,b1_135,b2_135}/ikebana_rpe.phys.v                         netlist with them and the supplies"
	@echo "                       build/views/{a,b,b1,b1_135,b2_135}/ikebana_rpe_{slow,typ,fast}.spef           parasitics"
	@echo "                       build/views/{a,b,b1,b1_135,b2_135}/ikebana_rpe.{func,shift}.sdc               constraints of each mode"
	@echo "                       build/views/{a,b,b1,b1_135,b2_135}/ikebana_rpe.spares.csv                     spare cell map"
	@echo "make views-compact   the same views of the compact derivative in build/views/compact, from its final layout"
	@echo "make pictures        layout pictures of A, B, the speed grade and the compact derivative into doc/images"

views: views-a views-b views-b1 views-b1-135 views-b2-135 views-compact views-compare views-check-fails

views-a: reva-finish
	@$(reva_make) gds
	@$(reva_make) views-revision VIEWS_REVISION=a

views-b: revb-gds
	@$(revb_make) views-revision VIEWS_REVISION=b

views-b1: revb1-gds
	@$(eco1_make) views-revision VIEWS_REVISION=b1

views-b1-135: revb1-135-gds
	@$(sg135_make) views-revision VIEWS_REVISION=b1_135

views-b2-135: b2-gds
	@$(b2_make) views-revision VIEWS_REVISION=b2_135

views-revision:
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(FLOW_TOP).gds
	$(call views_session,flow/views.tcl) > $(VIEWS_DIR)/physical.log 2>&1 || { tail -20 $(VIEWS_DIR)/physical.log; exit 1; }
	$(FLOW_PYTHON) scripts/scale_spef.py $(VIEWS_DIR)/$(FLOW_TOP)_typ.spef $(SPEF_SCALE_slow) $(VIEWS_DIR)/$(FLOW_TOP)_slow.spef
	$(FLOW_PYTHON) scripts/scale_spef.py $(VIEWS_DIR)/$(FLOW_TOP)_typ.spef $(SPEF_SCALE_fast) $(VIEWS_DIR)/$(FLOW_TOP)_fast.spef
	$(FLOW_PYTHON) scripts/abstract_lef.py $(VIEWS_DIR)/abstract_router.lef $(FINAL_DEF) $(TECH_LEF) $(VIEWS_DIR)/$(FLOW_TOP).lef$(abstract_outline)
	$(FLOW_PYTHON) scripts/spare_map.py $(FINAL_DEF) $(VIEWS_DIR)/$(FLOW_TOP).spares.csv
	@for mode in $(VIEW_MODES); do \
	  VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_WRITE_SDC=1 $(call views_session,flow/views_timing.tcl) > $(VIEWS_DIR)/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$$mode.log; exit 1; }; \
	  for corner in $(VIEW_CORNERS); do \
	    echo "views: $$corner corner, $$mode mode"; \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_WRITE_SDC=0 \
	      $(call views_session,flow/views_timing.tcl) > $(VIEWS_DIR)/model_$${corner}_$$mode.log 2>&1 || { tail -20 $(VIEWS_DIR)/model_$${corner}_$$mode.log; exit 1; }; \
	  done; \
	done
	@$(MAKE) --no-print-directory views-check
	@ls -l $(VIEWS_DIR)/$(FLOW_TOP)*

# VIEW CHECKS
views-check:
	$(FLOW_PYTHON) scripts/check_abstract.py $(VIEWS_DIR)/$(FLOW_TOP).lef $(FINAL_DEF) $(check_outline)
	@for run in $(FLOW_TOP).v:$(FLOW_TOP).func.sdc $(FLOW_TOP).v:$(FLOW_TOP).shift.sdc $(FLOW_TOP).phys.v:; do \
	  netlist=$${run%%:*}; sdc=$${run#*:}; log=$(VIEWS_DIR)/check_$$netlist$${sdc:+_$$sdc}.log; \
	  VIEWS_DIR=$(VIEWS_DIR) VIEW_NETLIST=$$netlist VIEW_SDC=$$sdc openroad -no_init -no_splash -exit scripts/check_netlists.tcl > $$log 2>&1 || true; \
	  grep "^NETLIST" $$log || { tail -5 $$log; exit 1; }; \
	  grep -q "^NETLIST PASS" $$log; \
	done
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(FLOW_PYTHON) scripts/check_model.py $(VIEWS_DIR)/$(FLOW_TOP)_$${corner}_$$mode.lib $$mode | tail -1; \
	  VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_TOLERANCE_NS=$(VIEW_TOLERANCE_NS) \
	    openroad -no_init -no_splash -exit scripts/check_views.tcl > $(VIEWS_DIR)/check_$${corner}_$$mode.log 2>&1 || true; \
	  grep -E "^(VIEWS|FAULT)" $(VIEWS_DIR)/check_$${corner}_$$mode.log || { tail -5 $(VIEWS_DIR)/check_$${corner}_$$mode.log; exit 1; }; \
	  grep -q "^VIEWS PASS" $(VIEWS_DIR)/check_$${corner}_$$mode.log; \
	done; done

views-compare:
	$(FLOW_PYTHON) scripts/check_abstract.py --compare-pins $(BUILD)/views/a/$(FLOW_TOP).lef $(BUILD)/views/b/$(FLOW_TOP).lef
	$(FLOW_PYTHON) scripts/check_abstract.py --compare-pins $(BUILD)/views/a/$(FLOW_TOP).lef $(BUILD)/views/b1/$(FLOW_TOP).lef
	$(FLOW_PYTHON) scripts/check_abstract.py --compare-pins $(BUILD)/views/a/$(FLOW_TOP).lef $(BUILD)/views/b1_135/$(FLOW_TOP).lef
	$(FLOW_PYTHON) scripts/check_abstract.py --compare-pins $(BUILD)/views/a/$(FLOW_TOP).lef $(BUILD)/views/b2_135/$(FLOW_TOP).lef
	$(FLOW_PYTHON) scripts/spare_map.py $(BUILD)/flow/revb/final/$(FLOW_TOP).def --compare $(BUILD)/views/a/$(FLOW_TOP).spares.csv
	$(FLOW_PYTHON) scripts/spare_map.py $(BUILD)/flow/revb1/final/$(FLOW_TOP).def --compare $(BUILD)/views/a/$(FLOW_TOP).spares.csv
	$(FLOW_PYTHON) scripts/spare_map.py $(BUILD)/flow/revb1_135/final/$(FLOW_TOP).def --compare $(BUILD)/views/a/$(FLOW_TOP).spares.csv
	$(FLOW_PYTHON) scripts/spare_map.py $(BUILD)/flow/b2_135/final/$(FLOW_TOP).def --compare $(BUILD)/views/a/$(FLOW_TOP).spares.csv

# Each check must refuse a damaged copy: a pin moved into the notch, a filler cell in the netlist without
# physical-only cells, a model without the arcs of pix_valid (refused by the arc check and by the timing
# agreement), revision B's pins with one pin moved by one track, and a spare map with one spare moved by one site.
DAMAGED_VIEWS = $(VIEWS_DIR)/damaged

views-check-fails:
	rm -rf $(DAMAGED_VIEWS) && mkdir -p $(DAMAGED_VIEWS)
	cp $(VIEWS_DIR)/port_paths_slow_func.txt $(VIEWS_DIR)/physical_masters.txt $(DAMAGED_VIEWS)/
	$(FLOW_PYTHON) -c 'import sys; t=open(sys.argv[1]).read(); e=t.rindex("endmodule"); open(sys.argv[2],"w").write(t[:e]+"  sg13g2_fill_1 damaged_filler ();\n"+t[e:])' \
	  $(VIEWS_DIR)/$(FLOW_TOP).v $(DAMAGED_VIEWS)/$(FLOW_TOP).v
	$(FLOW_PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); m=re.search(r"(\n  PIN pix_valid\n.*?RECT)\s+\S+ \S+ \S+ \S+ ;",t,re.S); open(sys.argv[2],"w").write(t[:m.end(1)]+" 2000 1500 2000.72 1500.2 ;"+t[m.end():])' \
	  $(VIEWS_DIR)/$(FLOW_TOP).lef $(DAMAGED_VIEWS)/$(FLOW_TOP).lef
	$(FLOW_PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); s=t.index("pin(\"pix_valid\")"); e=t.index("\n    }\n",s); b=re.sub(r"\n      timing\(\) \{.*?\n      \}","",t[s:e],flags=re.S); open(sys.argv[2],"w").write(t[:s]+b+t[e:])' \
	  $(VIEWS_DIR)/$(FLOW_TOP)_slow_func.lib $(DAMAGED_VIEWS)/$(FLOW_TOP)_slow_func.lib
	$(FLOW_PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); m=re.search(r"(\n  PIN prop_tvalid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+) ;",t,re.S); open(sys.argv[2],"w").write(t[:m.start(2)]+"%s %.2f %s %.2f ;"%(m[2],float(m[3])+0.42,m[4],float(m[5])+0.42)+t[m.end():])' \
	  $(BUILD)/views/b/$(FLOW_TOP).lef $(DAMAGED_VIEWS)/revb_pin_moved.lef
	$(FLOW_PYTHON) -c 'import sys; r=open(sys.argv[1]).read().split("\n"); f=r[1].split(","); f[3]="%.2f"%(float(f[3])+0.48); r[1]=",".join(f); open(sys.argv[2],"w").write("\n".join(r))' \
	  $(VIEWS_DIR)/$(FLOW_TOP).spares.csv $(DAMAGED_VIEWS)/spares_moved.csv
	@refused=0; \
	if $(FLOW_PYTHON) scripts/spare_map.py $(FINAL_DEF) --compare $(DAMAGED_VIEWS)/spares_moved.csv > $(DAMAGED_VIEWS)/spares.log 2>&1; then \
	  echo "views-check-fails: a spare map with one spare moved passed"; \
	elif grep "spare_map: 700 and 700 spare cells, 2 differ" $(DAMAGED_VIEWS)/spares.log; then refused=$$((refused + 1)); fi; \
	if $(FLOW_PYTHON) scripts/check_abstract.py $(DAMAGED_VIEWS)/$(FLOW_TOP).lef $(FINAL_DEF) --notch $(NOTCH_UM) > $(DAMAGED_VIEWS)/abstract.log 2>&1; then \
	  echo "views-check-fails: the abstract with a pin in the notch passed"; \
	elif grep "pin pix_valid on Metal. at .* lies in the notch" $(DAMAGED_VIEWS)/abstract.log; then refused=$$((refused + 1)); fi; \
	VIEWS_DIR=$(DAMAGED_VIEWS) VIEW_NETLIST=$(FLOW_TOP).v openroad -no_init -no_splash -exit scripts/check_netlists.tcl > $(DAMAGED_VIEWS)/netlist.log 2>&1 || true; \
	if ! grep -q "^NETLIST FAIL" $(DAMAGED_VIEWS)/netlist.log; then \
	  echo "views-check-fails: the netlist with a filler cell passed as one without physical-only cells"; \
	elif grep "^NETLIST FAIL: .* 1 physical-only" $(DAMAGED_VIEWS)/netlist.log; then refused=$$((refused + 1)); fi; \
	if $(FLOW_PYTHON) scripts/check_model.py $(DAMAGED_VIEWS)/$(FLOW_TOP)_slow_func.lib func > $(DAMAGED_VIEWS)/arcs.log 2>&1; then \
	  echo "views-check-fails: the model without the arcs of pix_valid passed the arc check"; \
	elif grep "input pix_valid lacks a setup or hold arc" $(DAMAGED_VIEWS)/arcs.log; then refused=$$((refused + 1)); fi; \
	VIEWS_DIR=$(DAMAGED_VIEWS) VIEW_CORNER=slow VIEW_MODE=func VIEW_TOLERANCE_NS=$(VIEW_TOLERANCE_NS) \
	  openroad -no_init -no_splash -exit scripts/check_views.tcl > $(DAMAGED_VIEWS)/model.log 2>&1 || true; \
	if ! grep -q "^VIEWS FAIL" $(DAMAGED_VIEWS)/model.log; then \
	  echo "views-check-fails: the model without the arcs of pix_valid passed the timing agreement"; \
	elif grep "pix_valid max: no path on the model" $(DAMAGED_VIEWS)/model.log; then refused=$$((refused + 1)); fi; \
	if $(FLOW_PYTHON) scripts/check_abstract.py --compare-pins $(VIEWS_DIR)/$(FLOW_TOP).lef $(DAMAGED_VIEWS)/revb_pin_moved.lef > $(DAMAGED_VIEWS)/compare.log 2>&1; then \
	  echo "views-check-fails: revision B's pins with one pin moved passed"; \
	elif grep "only in .*revb_pin_moved.lef: pin prop_tvalid" $(DAMAGED_VIEWS)/compare.log; then refused=$$((refused + 1)); fi; \
	echo "views-check-fails: $$refused of 6 refusals seen"; \
	[ $$refused -eq 6 ]

# COMPACT DERIVATIVE
# The compact's pins differ from A's by design, so views-compare has no line for it.
CPT_FINAL := $(addprefix $(CPT_FLOW_DIR)/final/$(FLOW_TOP).,def gds odb v)

views-compact: compact-gds
	@for file in $(CPT_FINAL); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@$(cpt_make) views-revision VIEWS_REVISION=compact VIEWS_OUTLINE=plain
	@$(MAKE) --no-print-directory views-compact-fails

views-compact-fails:
	@$(cpt_make) views-compact-damaged VIEWS_REVISION=compact VIEWS_OUTLINE=plain

# Damaged copies of the compact's views: a filler cell in the netlist without physical-only cells, a model without the
# arcs of pix_valid, a spare map with one spare moved by one site, pix_valid moved inside the west macro stack, the
# obstructions cut back from the northeast corner as if it were A's notch, and the layout with a blockage on every
# layer at that corner, which abstract_lef.py must not take for a plain outline. The target stops unless it runs under
# the compact's variables, because otherwise it would clear revision A's damaged copies.
views-compact-damaged:
	@[ "$(VIEWS_REVISION)" = compact ] && [ "$(FLOW_DIR)" = "$(CPT_FLOW_DIR)" ] || { echo "$@: run make views-compact-fails"; exit 1; }
	rm -rf $(DAMAGED_VIEWS) && mkdir -p $(DAMAGED_VIEWS)
	cp $(VIEWS_DIR)/port_paths_slow_func.txt $(VIEWS_DIR)/physical_masters.txt $(VIEWS_DIR)/$(FLOW_TOP).lef $(DAMAGED_VIEWS)/
	$(FLOW_PYTHON) -c 'import sys; t=open(sys.argv[1]).read(); e=t.rindex("endmodule"); open(sys.argv[2],"w").write(t[:e]+"  sg13g2_fill_1 damaged_filler ();\n"+t[e:])' \
	  $(VIEWS_DIR)/$(FLOW_TOP).v $(DAMAGED_VIEWS)/$(FLOW_TOP).v
	$(FLOW_PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); s=t.index("pin(\"pix_valid\")"); e=t.index("\n    }\n",s); b=re.sub(r"\n      timing\(\) \{.*?\n      \}","",t[s:e],flags=re.S); open(sys.argv[2],"w").write(t[:s]+b+t[e:])' \
	  $(VIEWS_DIR)/$(FLOW_TOP)_slow_func.lib $(DAMAGED_VIEWS)/$(FLOW_TOP)_slow_func.lib
	$(FLOW_PYTHON) -c 'import sys; r=open(sys.argv[1]).read().split("\n"); f=r[1].split(","); f[3]="%.2f"%(float(f[3])+0.48); r[1]=",".join(f); open(sys.argv[2],"w").write("\n".join(r))' \
	  $(VIEWS_DIR)/$(FLOW_TOP).spares.csv $(DAMAGED_VIEWS)/spares_moved.csv
	$(FLOW_PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); m=re.search(r"(\n  PIN pix_valid\n.*?RECT)\s+\S+ \S+ \S+ \S+ ;",t,re.S); open(sys.argv[2],"w").write(t[:m.end(1)]+" 370 110 370.72 110.2 ;"+t[m.end():])' \
	  $(VIEWS_DIR)/$(FLOW_TOP).lef $(DAMAGED_VIEWS)/pin_in_macro.lef
	$(FLOW_PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); w,h=(float(v) for v in re.search(r"\n  SIZE (\S+) BY (\S+) ;",t).groups()); x,y=w-float(sys.argv[3]),h-float(sys.argv[4]); s=t.index("\n  OBS\n"); e=t.index("\n  END\n",s); clip=lambda a,b,c,d: "".join("\n      RECT %.3f %.3f %.3f %.3f ;"%r for r in ((a,b,c,min(d,y)),(a,max(b,y),min(c,x),d)) if r[0]<r[2] and r[1]<r[3]); o=re.sub(r"\n +RECT (\S+) (\S+) (\S+) (\S+) ;",lambda m: clip(*map(float,m.groups())),t[s:e]); open(sys.argv[2],"w").write(t[:s]+o+t[e:])' \
	  $(VIEWS_DIR)/$(FLOW_TOP).lef $(DAMAGED_VIEWS)/corner_open.lef $(NOTCH_UM)
	$(FLOW_PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); m=re.search(r"\nBLOCKAGES (\d+) ;\n",t); d=re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",t); x,y=(int(d[i+1])-round(float(sys.argv[3+i])*1000) for i in (0,1)); layers=["Metal%d"%n for n in range(1,6)]+["TopMetal1"]; add="".join("    - LAYER %s RECT ( %d %d ) ( %s %s ) ;\n"%(l,x,y,d[1],d[2]) for l in layers); open(sys.argv[2],"w").write(t[:m.start()]+"\nBLOCKAGES %d ;\n"%(int(m[1])+len(layers))+add+t[m.end():])' \
	  $(FINAL_DEF) $(DAMAGED_VIEWS)/corner_blocked.def $(NOTCH_UM)
	@refused=0; spares=$$(( $$(wc -l < $(VIEWS_DIR)/$(FLOW_TOP).spares.csv) - 1 )); \
	if $(FLOW_PYTHON) scripts/spare_map.py $(FINAL_DEF) --compare $(DAMAGED_VIEWS)/spares_moved.csv > $(DAMAGED_VIEWS)/spares.log 2>&1; then \
	  echo "$@: a spare map with one spare moved passed"; \
	elif grep "spare_map: $$spares and $$spares spare cells, 2 differ" $(DAMAGED_VIEWS)/spares.log; then refused=$$((refused + 1)); fi; \
	VIEWS_DIR=$(DAMAGED_VIEWS) VIEW_NETLIST=$(FLOW_TOP).v openroad -no_init -no_splash -exit scripts/check_netlists.tcl > $(DAMAGED_VIEWS)/netlist.log 2>&1 || true; \
	if ! grep -q "^NETLIST FAIL" $(DAMAGED_VIEWS)/netlist.log; then \
	  echo "$@: the netlist with a filler cell passed as one without physical-only cells"; \
	elif grep "^NETLIST FAIL: .* 1 physical-only" $(DAMAGED_VIEWS)/netlist.log; then refused=$$((refused + 1)); fi; \
	if $(FLOW_PYTHON) scripts/check_model.py $(DAMAGED_VIEWS)/$(FLOW_TOP)_slow_func.lib func > $(DAMAGED_VIEWS)/arcs.log 2>&1; then \
	  echo "$@: the model without the arcs of pix_valid passed the arc check"; \
	elif grep "input pix_valid lacks a setup or hold arc" $(DAMAGED_VIEWS)/arcs.log; then refused=$$((refused + 1)); fi; \
	VIEWS_DIR=$(DAMAGED_VIEWS) VIEW_CORNER=slow VIEW_MODE=func VIEW_TOLERANCE_NS=$(VIEW_TOLERANCE_NS) \
	  openroad -no_init -no_splash -exit scripts/check_views.tcl > $(DAMAGED_VIEWS)/model.log 2>&1 || true; \
	if ! grep -q "^VIEWS FAIL" $(DAMAGED_VIEWS)/model.log; then \
	  echo "$@: the model without the arcs of pix_valid passed the timing agreement"; \
	elif grep "pix_valid max: no path on the model" $(DAMAGED_VIEWS)/model.log; then refused=$$((refused + 1)); fi; \
	if $(FLOW_PYTHON) scripts/check_abstract.py $(DAMAGED_VIEWS)/pin_in_macro.lef $(FINAL_DEF) --no-notch > $(DAMAGED_VIEWS)/pin_in_macro.log 2>&1; then \
	  echo "$@: the abstract with pix_valid inside a macro passed"; \
	elif grep "abstract pin pix_valid .* is not in the DEF" $(DAMAGED_VIEWS)/pin_in_macro.log; then refused=$$((refused + 1)); fi; \
	if $(FLOW_PYTHON) scripts/check_abstract.py $(DAMAGED_VIEWS)/corner_open.lef $(FINAL_DEF) --no-notch > $(DAMAGED_VIEWS)/corner_open.log 2>&1; then \
	  echo "$@: the abstract open over the northeast corner passed"; \
	elif grep "^FAULT: Metal1 is open at .*, away from any pin" $(DAMAGED_VIEWS)/corner_open.log; then refused=$$((refused + 1)); fi; \
	if $(FLOW_PYTHON) scripts/abstract_lef.py $(VIEWS_DIR)/abstract_router.lef $(DAMAGED_VIEWS)/corner_blocked.def $(TECH_LEF) \
	    $(DAMAGED_VIEWS)/corner_blocked.lef --no-notch > $(DAMAGED_VIEWS)/corner_blocked.log 2>&1; then \
	  echo "$@: a layout blocked on every layer at the northeast corner passed as a plain outline"; \
	elif grep "abstract_lef: expected no blockage on every layer in a plain outline" $(DAMAGED_VIEWS)/corner_blocked.log; then refused=$$((refused + 1)); fi; \
	echo "$@: $$refused of 7 refusals seen"; \
	[ $$refused -eq 7 ]
