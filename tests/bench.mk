# ============================================================================
# bench.mk
# Testbench cases, simulator builds and runs
# ============================================================================

BENCH_BUILD ?= build/bench
BENCH_JOBS  ?= 2
PERIOD_NS   ?= 9.009
BENCH_CASES ?= tests/cases

# Full-field runs at once, each one simulator process
LONG_JOBS   ?= 3

# The speed grade's core_clk period and its case set
GRADE_PERIOD_NS := 8.0
GRADE_CASES     := tests/cases_8ns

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

.PHONY: cases cases-check bench-build bench-quick bench-long bench-grade

# ----------------------------------------------------------------------------
# Cases from the reference model
# ----------------------------------------------------------------------------

cases:
	python3 tests/gen_cases.py --long
	python3 tests/gen_cases.py --long --period $(GRADE_PERIOD_NS)

# Both committed sets against the generator, run in a copy
CASES_CHECK := build/cases_check

cases-check:
	rm -rf $(CASES_CHECK)
	mkdir -p $(CASES_CHECK)/tests
	cp -r model $(CASES_CHECK)/
	cp tests/gen_cases.py $(CASES_CHECK)/tests/
	cd $(CASES_CHECK) && python3 tests/gen_cases.py --long > gen.log
	cd $(CASES_CHECK) && python3 tests/gen_cases.py --long --period $(GRADE_PERIOD_NS) > gen_grade.log
	diff -r tests/cases $(CASES_CHECK)/tests/cases
	diff -r $(GRADE_CASES) $(CASES_CHECK)/$(GRADE_CASES)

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
	  --period $(PERIOD_NS) --cases $(BENCH_CASES)

bench-long: $(BENCH_BINARY)
	python3 tests/run_bench.py --binary $(BENCH_BINARY) --logs $(BENCH_BUILD)/logs \
	  --period $(PERIOD_NS) --cases $(BENCH_CASES) --long --jobs $(LONG_JOBS)

# Every run at the speed grade's period, full-field runs included
bench-grade: $(BENCH_BINARY)
	python3 tests/run_bench.py --binary $(BENCH_BINARY) --logs $(BENCH_BUILD)/logs_grade \
	  --period $(GRADE_PERIOD_NS) --cases $(GRADE_CASES)
	python3 tests/run_bench.py --binary $(BENCH_BINARY) --logs $(BENCH_BUILD)/logs_grade \
	  --period $(GRADE_PERIOD_NS) --cases $(GRADE_CASES) --long --jobs $(LONG_JOBS)
