# ============================================================================
# tools.mk
# Command lines of the synthesis and layout tools
# ============================================================================

TOOL_THREADS ?= 8

# Synthesis: the script takes the output folder, then the RTL files
SYNTHESIS    = gatesyn --run-record $(BUILD_DIR)/logs/synth.json tools/darling_oxi_synth.tcl

# Layout: each stage is one Tcl script of the router
LAYOUT       = laypnr -threads $(TOOL_THREADS) -no_splash -exit
