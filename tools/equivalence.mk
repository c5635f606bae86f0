# ============================================================================
# equivalence.mk
# eqcheck of the synthesized and final netlists against the RTL
# ============================================================================

EQUIV_BUILD   ?= $(BUILD_DIR)/equivalence
EQUIV_RTL     ?= $(RTL_FILES)
EQUIV_SYNTH   ?= $(BUILD_DIR)/synth/$(DESIGN).v
EQUIV_FINAL   ?= $(BUILD_DIR)/final/$(DESIGN).v
EQUIV_STAGES  ?= $(BUILD_DIR)/synth/stages
EQUIV_BUDGET  ?= 1800
EQUIV_THREADS ?= 3

# The libraries that synthesis reads
EQUIV_LIBS    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

EQUIV_COMMAND  = python3 tools/equivalence.py --work $(EQUIV_BUILD) --stages $(EQUIV_STAGES) \
                 --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) $(addprefix --lib ,$(EQUIV_LIBS))

.PHONY: equivalence equivalence-synth equivalence-final

# Reads the netlists as they stand; run it after the finish stage
equivalence: equivalence-synth equivalence-final

equivalence-synth:
	$(EQUIV_COMMAND) --name synth --netlist $(EQUIV_SYNTH) $(EQUIV_RTL)

# Functional mode only: scan_en is held low and the scan outputs are removed
equivalence-final:
	$(EQUIV_COMMAND) --name final --scan --netlist $(EQUIV_FINAL) $(EQUIV_RTL)
