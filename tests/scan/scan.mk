# ============================================================================
# scan.mk
# Scan shift check on the final netlist
# ============================================================================

SCAN_BUILD   ?= $(BUILD_DIR)/scan
SCAN_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
SCAN_REPORT  ?= $(BUILD_DIR)/reports/scan_chains.rpt
SCAN_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_JOBS    ?= 3
SCAN_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_BINARY  := $(SCAN_BUILD)/obj/Vscan_shift_tb

# The kit's cell models compile in Verilator, but their table-based flops do
# not shift there, so the cells are built from the Liberty functions. The
# clock gate has none there and takes the testbench's own model.
SCAN_MODELS  := $(SCAN_BUILD)/liberty_cells.v \
                tb/kit_cell_models.sv \
                $(SCAN_SRAMS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                $(SCAN_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SCAN_SRAMS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                $(SCAN_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-check

# ----------------------------------------------------------------------------
# Cell models and build
# ----------------------------------------------------------------------------

$(SCAN_BUILD)/liberty_cells.v: $(SCAN_LIBERTY)
	mkdir -p $(SCAN_BUILD)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(SCAN_BUILD)/cells.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/cells.log; exit 1; }

$(SCAN_BINARY): $(SCAN_NETLIST) $(SCAN_MODELS) tests/scan/scan_shift_tb.sv
	rm -rf $(SCAN_BUILD)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps \
	  --top-module scan_shift_tb --build-jobs $(SCAN_JOBS) -j $(SCAN_JOBS) --Mdir $(SCAN_BUILD)/obj \
	  $(SCAN_NETLIST) $(SCAN_MODELS) tests/scan/scan_shift_tb.sv \
	  > $(SCAN_BUILD)/build.log 2>&1 || { tail -40 $(SCAN_BUILD)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

scan-check: $(SCAN_BINARY)
	python3 tests/scan/run_scan.py --binary $(SCAN_BINARY) --netlist $(SCAN_NETLIST) \
	  --report $(SCAN_REPORT) --log $(SCAN_BUILD)/scan.log
