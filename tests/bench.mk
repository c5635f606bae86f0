# ============================================================================
# bench.mk
# Testbench cases, simulator builds and runs
# ============================================================================

BENCH_BUILD ?= build/bench
BENCH_JOBS  ?= 2
PERIOD_NS   ?= 9.009

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL_SOURCES := $(sort $(wildcard rtl/*_pkg.sv)) \
               $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

TB_SOURCES  := tb/oxi_tb_pkg.sv \
               tb/darling_oxi_tb.sv

# Models of kit cells and SRAMs for local builds; sign-off brings its own
KIT_MODELS  := tb/kit_cell_models.sv \
               $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

BENCH_BINARY := $(BENCH_BUILD)/obj/Vdarling_oxi_tb

.PHONY: cases cases-long bench-build bench-quick bench-long

# ----------------------------------------------------------------------------
# Cases from the reference model
# ----------------------------------------------------------------------------

cases:
	python3 tests/gen_cases.py --long

# ----------------------------------------------------------------------------
# Simulator build
# ----------------------------------------------------------------------------

$(BENCH_BINARY): $(RTL_SOURCES) $(TB_SOURCES) $(KIT_MODELS)
	mkdir -p $(BENCH_BUILD)
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module darling_oxi_tb --timescale 1ns/1ps --build-jobs $(BENCH_JOBS) \
	  --Mdir $(BENCH_BUILD)/obj $(RTL_SOURCES) $(TB_SOURCES) $(KIT_MODELS) \
	  > $(BENCH_BUILD)/build.log 2>&1 || (tail -40 $(BENCH_BUILD)/build.log; exit 1)

bench-build: $(BENCH_BINARY)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

bench-quick: $(BENCH_BINARY)
	python3 tests/run_bench.py --binary $(BENCH_BINARY) --logs $(BENCH_BUILD)/logs \
	  --period $(PERIOD_NS)

bench-long: $(BENCH_BINARY)
	python3 tests/run_bench.py --binary $(BENCH_BINARY) --logs $(BENCH_BUILD)/logs \
	  --period $(PERIOD_NS) --long
