# Tool commands of the flow

THREADS := 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, with OpenROAD's command set
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit

# The router's own commands for the flow's steps
PNR_HOOKS := tools/router_hooks.tcl
export FLOW_HOOKS := $(PNR_HOOKS)

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck
EQUIV_SCRIPT := tclsh tools/equiv.tcl

# Versions, for the run records
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# Four-state simulation of a bench: top, file list, extra options
SIM_RUN = $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps --seed 1 --top $(1) -f $(2) $(3)

# Stop at once when a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(SYNTH), $(PNR), $(SIM) and $(EQUIV) found"
