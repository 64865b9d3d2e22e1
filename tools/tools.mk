# Installed tools

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis: the script reads its SYNTH_* settings from the environment
SYNTH = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# Place and route: $(PNR) SCRIPT runs one flow script and exits. The flow
# scripts call the router's own settings from the hook file by stage.
PNR = PNR_HOOKS=$(TOOLS_DIR)/pnr_hooks.tcl $(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS)

# Versions, part of every stage checksum
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(PNR_TOOL) -version 2>/dev/null | head -1)
