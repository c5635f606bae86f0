# ============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
# ============================================================================

TOOL_THREADS   ?= 8

# Synthesis: the script takes the output folder, then the RTL files
SYNTHESIS      = gatesyn --run-record $(BUILD_DIR)/logs/synth.json tools/darling_oxi_synth.tcl

# Layout: each stage is one Tcl script of the router
LAYOUT         = laypnr -threads $(TOOL_THREADS) -no_splash -exit

# Static timing of a netlist on its own, one thread a session. The router's
# timer differs from sign-off's by up to 68 ps here (see README.rst).
TIMER          = sta -no_splash -threads 1 -exit

# Two-state build of the testbench, with Verilator's options
VERILATE       = poppy verilate

# Four-state simulation of a file list and a top, with the cells' timing off.
# Exits non-zero on $error or a failed assertion.
SIM_THREADS    ?= 2
FOUR_STATE_SIM = poppy sim -nospecify --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(2) -f $(1)

include tools/equivalence.mk
