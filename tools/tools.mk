# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_SCRIPT := tools/synth.tcl
synth_command = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(SYNTH_THREADS)

# PLACE AND ROUTE
PNR ?= laypnr
PNR_THREADS ?= 8
pnr_command = $(PNR) -threads $(PNR_THREADS) -no_init -no_splash -exit $(1)

# SIMULATION AND EQUIVALENCE
SIM ?= poppy
EQCHECK ?= eqcheck

# Tool versions join the stage keys, so a new tool reruns the flow.
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1)

include tools/eqcheck.mk
