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
                  mbist/bench/bench.patch

# The flow's stages, report, check and view targets, pointed at the new
# layout. Its settings are the grade's with the memory test's placement
# and clock rules.
MBIST_VARIANT_FILES = $(wildcard flow/mbist/*.tcl flow/mbist/*.tsv flow/grade_125/*.tcl flow/grade_125/*.tsv \
                      flow/compact/*.tcl flow/compact/*.tsv)
MBIST_VARS      = BUILD_DIR=$(MBIST_LAYOUT) FLOW_VARIANT=mbist RTL_FILES="$(MBIST_RTL)" \
                  SDC_FILES="$(GRADE_SDC_FILES)" SYNTH_SDC=$(GRADE_SDC) VARIANT_FILES="$(MBIST_VARIANT_FILES)" \
                  CONFIG=$(MBIST_CONFIG) PARASITICS_CONFIG=$(MBIST_CONFIG) PARASITICS_BUILD_VAR=build \
                  SIGNOFF_OUT=$(MBIST_SIGNOFF) CLOCK_BALANCE=$(MBIST_LAYOUT)/clock_balance.tcl \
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

# ----------------------------------------------------------------------------
# Spares with open outputs, and the final layout
# ----------------------------------------------------------------------------

# The layout's routed database and final DEF, which mbist-layout remakes
# only when its own stages change them
$(MBIST_LAYOUT)/eco.odb $(MBIST_LAYOUT)/final/$(DESIGN).def: mbist-layout ;

$(eval $(call spare_open_stage,mbist-spare,$(MBIST_DIR),$(MBIST_LAYOUT)/eco.odb,$(MBIST_LAYOUT)/final/$(DESIGN).def,$(MBIST_DIR)/plan))

# The outline and the scan chains are the layout's
mbist: mbist-spare
	cp $(MBIST_LAYOUT)/reports/outline.rpt $(MBIST_LAYOUT)/reports/scan_chains.rpt $(MBIST_DIR)/reports/

mbist-picture: mbist flow/picture.tcl
	$(call mbist_logged,picture,QT_QPA_PLATFORM=offscreen FLOW_VARIANT=mbist BUILD_DIR=$(MBIST_DIR) \
	    PICTURE_DEF=$(MBIST_FINAL).def PICTURE_PNG=$(MBIST_DIR)/reports/final.png openroad -exit flow/picture.tcl)
	convert $(MBIST_DIR)/reports/final.png -resize 600x -colors 64 runs/darling_oxi_mbist.png

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

# The flow's report, check and view targets on the final layout, whose last
# stage is the spare stage
MBIST_FINAL_VARS = BUILD_DIR=$(MBIST_DIR) FLOW_VARIANT=mbist RTL_FILES="$(MBIST_RTL)" \
                   SDC_FILES="$(GRADE_SDC_FILES)" VARIANT_FILES="$(MBIST_VARIANT_FILES)" \
                   CONFIG=$(MBIST_CONFIG) PARASITICS_CONFIG=$(MBIST_CONFIG) PARASITICS_BUILD_VAR=build \
                   FINAL_STAGE=spare LAYOUT_MARKERS=spare_drc.rpt SIGNOFF_OUT=$(MBIST_SIGNOFF) \
                   RESET_SYNTH=$(MBIST_LAYOUT)/synth/$(DESIGN).v SCAN_ARGS="--spare-prefix spare_" \
                   CLOCK_SPARE_PREFIX=spare_ \
                   VIEW_SOURCE_func="constraints/grade_125/$(DESIGN)_func.sdc constraints/grade_125/$(DESIGN)_common.sdc" \
                   SIGNOFF_REPORT=$(MBIST_SIGNOFF)/full/report.json \
                   SPARE_FINAL_DEF=$(MBIST_FINAL).def SPARE_REPORT=$(MBIST_DIR)/reports/spares.rpt \
                   SPARE_MAP=$(MBIST_DIR)/reports/spare_map.tsv \
                   SPARE_CHECK_ARGS="--access $(MBIST_DIR)/reports/spare_access.tsv --open-outputs"

.PHONY: mbist-test-power mbist-spare mbist mbist-picture mbist-early mbist-floorplan-check mbist-final-floorplan-check \
        mbist-layout-check mbist-spare-check mbist-equivalence mbist-topmetal2-check mbist-clock-check \
        mbist-own-checks mbist-layout-ci mbist-ci mbist-signoff mbist-signoff-record mbist-views

mbist-early: mbist-place $(MBIST_DESIGN)
	$(MAKE) early $(MBIST_VARS)

# The placed layout against the floorplan, the scan plan and the memory
# test's placement bars, then the final layout's regions, chains and bars
# The test logic's cells (104,000 um2, 1,158 flops of them) fill release
# 1.2's fixed outline past the plan's placed-region bar. The three regions
# over it are listed as misses, and the routed layout judges them.
MBIST_DENSITY_MISS = "the memory test's cells in release 1.2's fixed outline"

mbist-floorplan-check: mbist-place
	python3 scripts/check_floorplan.py $(MBIST_LAYOUT)/place.def --variant mbist --mbist \
	    --density-miss $(MBIST_DENSITY_MISS) --report $(MBIST_LAYOUT)/reports/place_regions.rpt

mbist-final-floorplan-check: mbist
	python3 scripts/check_floorplan.py $(MBIST_FINAL).def --variant mbist --mbist --spare-prefix spare_ --final \
	    --report $(MBIST_DIR)/reports/final_regions.rpt

mbist-layout-check: mbist
	$(MAKE) layout-check $(MBIST_FINAL_VARS)

mbist-spare-check: mbist
	$(MAKE) spare-check $(MBIST_FINAL_VARS)

mbist-equivalence: mbist
	$(MAKE) equivalence EQUIV_BUILD=$(MBIST_DIR)/equivalence EQUIV_RTL="$(MBIST_RTL)" \
	    EQUIV_SYNTH=$(MBIST_LAYOUT)/synth/$(DESIGN).v EQUIV_FINAL=$(MBIST_FINAL).v EQUIV_STAGES=$(MBIST_LAYOUT)/synth/stages

mbist-topmetal2-check: mbist
	$(MAKE) topmetal2-check $(MBIST_FINAL_VARS)

# Clock check by group on sign-off's parasitics of the final layout, the
# SRAMs' test clock pins among the SRAM sinks
MBIST_RC     := $(MBIST_DIR)/signoff_final/parasitics
MBIST_CLOCK   = mkdir -p $(MBIST_LOGS) && BUILD_DIR=$(MBIST_DIR) FLOW_VARIANT=mbist \
                CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF_DIR=$(MBIST_RC) CLOCK_SPARE_PREFIX=spare_ \
                $(LAYOUT) flow/clock_groups.tcl > $(MBIST_LOGS)/clock_groups_$(1)_$(2).log 2>&1 \
                || { tail -20 $(MBIST_LOGS)/clock_groups_$(1)_$(2).log; exit 1; }

mbist-clock-check: mbist
	$(MAKE) $(MBIST_RC)/slow_1p08V_125C.spef $(MBIST_FINAL_VARS)
	rm -f $(MBIST_DIR)/reports/clock_sinks_*.tsv $(MBIST_DIR)/reports/clock_slews_*.tsv \
	    $(MBIST_DIR)/reports/clock_leads_*.tsv
	$(foreach mode,$(GRADE_CLOCK_MODES),$(foreach corner,$(GRADE_CLOCK_CORNERS),$(call MBIST_CLOCK,$(mode),$(corner)) &&)) true
	python3 scripts/check_clock_groups.py $(MBIST_DIR)/reports --targets flow/grade_125/clock_targets.tsv \
	    --modes $(GRADE_CLOCK_MODES) --corners $(GRADE_CLOCK_CORNERS) --report $(MBIST_DIR)/reports/clock_groups.rpt

# The grade's own checks on the final layout (scan shift, four-state reset,
# layout and clock reports with the target bars), then the floorplan and
# scan check with the collars, the spare check with its reach, the clock
# check by group, TopMetal2 spacing and the equivalence of both netlists
# with the patched RTL
mbist-own-checks: mbist mbist-floorplan-check mbist-final-floorplan-check
	$(MAKE) own-checks $(MBIST_FINAL_VARS)
	$(MAKE) mbist-spare-check mbist-clock-check mbist-topmetal2-check mbist-equivalence

# What CI runs of revision 1.6: the bench at 8.0 ns on the patched sources,
# the fault bench, the layout with its early and floorplan checks, the spare
# stage with its checks, and the equivalence of both netlists
mbist-layout-ci: mbist-early mbist-floorplan-check mbist-final-floorplan-check mbist-layout-check \
                 mbist-spare-check mbist-equivalence

mbist-ci: mbist-bench-ci mbist-faults mbist-layout-ci

# ----------------------------------------------------------------------------
# Sign-off and views
# ----------------------------------------------------------------------------

# The whole sign-off reads release 1.5's final DEF for the ports and pins,
# so 1.5 is built too
mbist-signoff: mbist blank $(MBIST_DESIGN)
	signoff run $(MBIST_CONFIG) --out $(MBIST_SIGNOFF)/full
	$(MAKE) mbist-own-checks

mbist-signoff-record: mbist blank $(MBIST_DESIGN)
	signoff run $(MBIST_CONFIG) --record --out $(MBIST_SIGNOFF)/full
	$(MAKE) mbist-own-checks

# Power and static drop of the final layout with the memory test's run as
# the workload
mbist-test-power: mbist $(MBIST_DESIGN)
	signoff run signoff/$(DESIGN)_mbist_test.toml --only power,ir -j 4 --out $(MBIST_SIGNOFF)/test_power

mbist-views: mbist
	$(MAKE) views views-check spare-check $(MBIST_FINAL_VARS)
	cp $(MBIST_DIR)/reports/spare_map.tsv $(MBIST_DIR)/views/$(DESIGN)_spare_map.tsv
	python3 scripts/check_spare_map.py $(MBIST_DIR)/views/$(DESIGN)_spare_map.tsv --netlist $(MBIST_DIR)/views/$(DESIGN).v \
	    --report $(MBIST_DIR)/reports/spare_map_readback.rpt

endif

include mbist/bench/bench.mk
