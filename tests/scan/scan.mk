# ============================================================================
# scan.mk
# Scan shift check on the final netlist
# ============================================================================

SCAN_BUILD   ?= $(BUILD_DIR)/scan
SCAN_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
SCAN_REPORT  ?= $(BUILD_DIR)/reports/scan_chains.rpt
SCAN_ARGS    ?=
SCAN_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_FILES   := $(SCAN_BUILD)/scan_shift.f

SCAN_MODELS  := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-check

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# The netlist runs in four states with the kit's cell models, so every flop
# starts unknown and the marker must flush it.
scan-check:
	mkdir -p $(SCAN_BUILD)
	@for file in $(SCAN_NETLIST) $(SCAN_MODELS); do test -f $$file || { echo "scan check: missing $$file"; exit 1; }; done
	@printf '%s\n' $(SCAN_NETLIST) $(SCAN_MODELS) tests/scan/scan_shift_tb.sv > $(SCAN_FILES)
	python3 tests/scan/run_scan.py --simulator "$(call FOUR_STATE_SIM,$(SCAN_FILES),scan_shift_tb)" \
	  --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --log $(SCAN_BUILD)/scan.log $(SCAN_ARGS)
