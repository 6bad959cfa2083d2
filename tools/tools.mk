# Tool commands of the flow

# Synthesis reads tools/synth.tcl, with its inputs in the environment
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place and route runs one OpenROAD script a stage, with a pinned thread count
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# Equivalence of a netlist with the RTL: tools/eqcheck.sh NETLIST WORK_FOLDER
EQUIV_RUN = tools/eqcheck.sh

# Simulation
SIM := poppy

# Lines of the equivalence log that give its verdict
EQUIV_SUMMARY = grep -E "^eqcheck:|Verdict"

# Every tool that the test needs, the team's own ones included
TOOLS_NEEDED := $(SYNTH) $(PNR) eqcheck $(SIM) signoff verilator openroad jq

.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool > /dev/null || { echo "tools-check: missing $$tool"; exit 1; }; \
	done; echo "tools-check: all $(words $(TOOLS_NEEDED)) tools found"

# Settings of the router's own, sourced by each stage after placement
export PNR_STAGE_HOOK := tools/pnr_stage.tcl
