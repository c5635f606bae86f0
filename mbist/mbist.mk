# ============================================================================
# mbist.mk
# Memory test of revision 1.6 in a new layout of the 125 MHz grade
# ============================================================================

MBIST_DIR      := build/mbist
MBIST_SRC      := $(MBIST_DIR)/src
MBIST_CONFIG   := signoff/$(DESIGN)_mbist.toml
MBIST_SIGNOFF  := $(SIGNOFF_OUT)/mbist
MBIST_DESIGN   := $(MBIST_DIR)/design.json
MBIST_LAYOUT   := $(MBIST_DIR)/layout
MBIST_FINAL    := $(MBIST_DIR)/final/$(DESIGN)
MBIST_LOGS     := $(MBIST_DIR)/logs
MBIST_MODULES  := $(sort $(wildcard mbist/rtl/*.sv))
MBIST_RTL       = $(addprefix $(MBIST_SRC)/,$(RTL_FILES) $(addprefix rtl/,$(notdir $(MBIST_MODULES))))
MBIST_PATCHES  := eco/motion/motion.patch eco/blank/rtl.patch eco/blank/bench.patch mbist/rtl.patch \
                  $(wildcard mbist/bench/bench.patch)

# The flow's stages, report, check and view targets, pointed at the new
# layout. Its settings are the grade's with the memory test's placement
# and clock rules.
MBIST_VARIANT_FILES = $(wildcard flow/mbist/*.tcl flow/mbist/*.tsv flow/grade_125/*.tcl flow/grade_125/*.tsv \
                      flow/compact/*.tcl flow/compact/*.tsv)
MBIST_VARS      = BUILD_DIR=$(MBIST_LAYOUT) FLOW_VARIANT=mbist RTL_FILES="$(MBIST_RTL)" \
                  SDC_FILES="$(GRADE_SDC_FILES)" SYNTH_SDC=$(GRADE_SDC) VARIANT_FILES="$(MBIST_VARIANT_FILES)" \
                  CONFIG=$(MBIST_CONFIG) PARASITICS_CONFIG=$(MBIST_CONFIG) PARASITICS_BUILD_VAR=build \
                  SIGNOFF_OUT=$(MBIST_SIGNOFF) \
                  VIEW_SOURCE_func="constraints/grade_125/$(DESIGN)_func.sdc constraints/grade_125/$(DESIGN)_common.sdc" \
                  SIGNOFF_REPORT=$(MBIST_SIGNOFF)/full/report.json

ifeq ($(BUILD_DIR),$(START_DIR))

mbist_logged = mkdir -p $(MBIST_LOGS) && ( $(2) ) > $(MBIST_LOGS)/$(1).log 2>&1 || { tail -40 $(MBIST_LOGS)/$(1).log; exit 1; }

.PHONY: mbist-src mbist-synth mbist-bench mbist-bench-ci mbist-bench-long mbist-place mbist-layout

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of the 1.0 sources with the patches of releases 1.1 and 1.5, then
# revision 1.6's new modules and its RTL and testbench patches. Like 1.5,
# revision 1.6 is the 125 MHz grade alone.
$(MBIST_SRC)/design.json: $(MBIST_PATCHES) $(MBIST_MODULES) eco/motion/relocate_design.py design.json $(RTL_FILES) \
                          $(TB_SOURCES) model/oxi_model.py tests/gen_cases.py
	rm -rf $(MBIST_SRC)
	mkdir -p $(MBIST_SRC)
	cp -r rtl tb model tests doc design.json $(MBIST_SRC)/
	rm -rf $(MBIST_SRC)/tests/cases $(MBIST_SRC)/tests/cases_8ns
	cp $(MBIST_MODULES) $(MBIST_SRC)/rtl/
	for patch in $(MBIST_PATCHES); do patch -s -d $(MBIST_SRC) -p1 < $$patch || exit 1; done
	$(call mbist_logged,cases,cd $(MBIST_SRC) && python3 tests/gen_cases.py --long --period $(GRADE_PERIOD_NS))
	python3 eco/motion/relocate_design.py $(MBIST_SRC) --cases $(GRADE_CASES)

mbist-src: $(MBIST_SRC)/design.json

$(MBIST_DESIGN): $(MBIST_SRC)/design.json tests/period_design.py
	python3 tests/period_design.py $(MBIST_SRC)/design.json --period $(GRADE_PERIOD_NS) \
	    --cases $(MBIST_SRC)/$(GRADE_CASES) --out $@

mbist-bench: $(MBIST_DESIGN)
	signoff run $(MBIST_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(MBIST_SIGNOFF)/bench

mbist-bench-ci: $(MBIST_DESIGN)
	signoff run $(MBIST_CONFIG) --only lock,design,bench -j 4 --out $(MBIST_SIGNOFF)/bench

MBIST_BENCH := $(MBIST_DIR)/bench/obj/Vdarling_oxi_tb

$(MBIST_BENCH): $(MBIST_SRC)/design.json $(KIT_MODELS)
	mkdir -p $(MBIST_DIR)/bench
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module darling_oxi_tb --timescale 1ns/1ps --build-jobs $(BENCH_JOBS) \
	  --Mdir $(MBIST_DIR)/bench/obj $(MBIST_RTL) $(addprefix $(MBIST_SRC)/,$(TB_SOURCES)) $(KIT_MODELS) \
	  > $(MBIST_DIR)/bench/build.log 2>&1 || (tail -40 $(MBIST_DIR)/bench/build.log; exit 1)

mbist-bench-long: $(MBIST_BENCH)
	python3 $(MBIST_SRC)/tests/run_bench.py --binary $(MBIST_BENCH) --logs $(CURDIR)/$(MBIST_DIR)/bench/logs \
	  --period $(GRADE_PERIOD_NS) --cases $(GRADE_CASES) --long --jobs $(LONG_JOBS)

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------

$(MBIST_LAYOUT)/synth/$(DESIGN).v: $(MBIST_SRC)/design.json tools/darling_oxi_synth.tcl $(GRADE_SDC_FILES)
	$(MAKE) $@ $(MBIST_VARS)

mbist-synth: $(MBIST_LAYOUT)/synth/$(DESIGN).v

mbist-place: mbist-src $(MBIST_DESIGN)
	$(MAKE) place $(MBIST_VARS)

mbist-layout: mbist-place
	$(MAKE) finish $(MBIST_VARS)

endif
