# ============================================================================
# grade.mk
# Testbench, timing study and layout of the 125 MHz speed grade
# ============================================================================

GRADE_DIR      := build/grade_125
GRADE_CONFIG   := signoff/$(DESIGN)_125.toml
GRADE_SIGNOFF  := $(SIGNOFF_OUT)/grade_125
GRADE_DESIGN   := $(GRADE_DIR)/design.json
GRADE_SDC      := constraints/grade_125/$(DESIGN)_func.sdc
GRADE_SDC_FILES := constraints/grade_125/$(DESIGN)_func.sdc constraints/grade_125/$(DESIGN)_common.sdc \
                   constraints/$(DESIGN)_shift.sdc constraints/$(DESIGN)_common.sdc
GRADE_LAYOUT   := $(GRADE_DIR)/layout
GRADE_FINAL    := $(GRADE_LAYOUT)/final/$(DESIGN)

# The flow's own targets, run again on the grade's build with its settings.
# The variant's floorplan sources the compact outline's SRAM plan and pins.
GRADE_VARS      = BUILD_DIR=$(GRADE_LAYOUT) FLOW_VARIANT=grade_125 RTL_FILES="$(MOTION_RTL)" \
                  SDC_FILES="$(GRADE_SDC_FILES)" SYNTH_SDC=$(GRADE_SDC) \
                  VARIANT_FILES="$(wildcard flow/grade_125/*.tcl) $(wildcard flow/compact/*.tcl flow/compact/*.tsv)" \
                  CONFIG=$(GRADE_CONFIG) PARASITICS_CONFIG=$(GRADE_CONFIG) PARASITICS_BUILD_VAR=build \
                  SIGNOFF_OUT=$(GRADE_SIGNOFF) \
                  VIEW_SOURCE_func="constraints/grade_125/$(DESIGN)_func.sdc constraints/grade_125/$(DESIGN)_common.sdc" \
                  SIGNOFF_REPORT=$(GRADE_SIGNOFF)/full/report.json
MOTION_GRADE_CASES := $(MOTION_SRC)/$(GRADE_CASES)

ifeq ($(BUILD_DIR),$(START_DIR))

.PHONY: grade-cases grade-bench grade-bench-ci grade-bench-long grade-ci grade-sdc grade-timing grade-timing-1.1 grade-timing-1.2 \
        grade-timing-1.3 \
        grade-place grade grade-picture grade-early grade-floorplan-check grade-layout-check grade-equivalence \
        grade-topmetal2-check grade-layout-ci grade-signoff grade-signoff-record grade-own-checks grade-views

# ----------------------------------------------------------------------------
# Testbench at the grade's period
# ----------------------------------------------------------------------------

# Release 1.1's generator writes its own set for the grade beside its
# reference set, in the patched copy
$(MOTION_GRADE_CASES)/period.hex: $(MOTION_SRC)/design.json
	rm -rf $(MOTION_GRADE_CASES)
	$(call motion_logged,cases_grade,cd $(MOTION_SRC) && python3 tests/gen_cases.py --long --period $(GRADE_PERIOD_NS))

grade-cases: $(MOTION_GRADE_CASES)/period.hex

# The grade's design description: release 1.1's sources, which revision 1.2
# also builds, with core_clk at the grade's period and the set made for it
$(GRADE_DESIGN): $(MOTION_GRADE_CASES)/period.hex tests/period_design.py $(GRADE_SDC)
	python3 tests/period_design.py $(MOTION_SRC)/design.json --period $(GRADE_PERIOD_NS) \
	    --cases $(MOTION_GRADE_CASES) --out $@

grade-bench: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(GRADE_SIGNOFF)/bench

# Release 1.1's full-field runs at the grade's period
grade-bench-long: $(MOTION_BENCH) $(MOTION_GRADE_CASES)/period.hex
	python3 $(MOTION_SRC)/tests/run_bench.py --binary $(MOTION_BENCH) --logs $(CURDIR)/$(MOTION_DIR)/bench/logs_grade \
	  --period $(GRADE_PERIOD_NS) --cases $(GRADE_CASES) --long --jobs $(LONG_JOBS)

# What CI runs at the grade's period, beside the runs at the specified one.
# CI leaves the grade's coverage and mutant checks to grade-bench, because
# its 30 minutes leave no room for them beside those at the specified
# period on the same RTL.
grade-bench-ci: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 4 --out $(GRADE_SIGNOFF)/bench

grade-ci: grade-bench-ci grade-bench-long bench-grade

# ----------------------------------------------------------------------------
# Released layouts timed at the grade's period
# ----------------------------------------------------------------------------

# The grade's functional constraints against the released ones: outside
# comments, only the period and the crossing bound may differ
grade-sdc: $(GRADE_SDC_FILES)
	mkdir -p $(GRADE_DIR)/constraints
	diff constraints/$(DESIGN)_func.sdc $(GRADE_SDC) > $(GRADE_DIR)/constraints/released.diff; test $$? = 1
	diff constraints/$(DESIGN)_common.sdc constraints/grade_125/$(DESIGN)_common.sdc >> $(GRADE_DIR)/constraints/released.diff; test $$? = 1
	grep '^[<>] *[^# ]' $(GRADE_DIR)/constraints/released.diff > $(GRADE_DIR)/constraints/released_lines.diff
	cat $(GRADE_DIR)/constraints/released_lines.diff
	printf '%s\n' '< set core_clk_period 9.009' '> set core_clk_period 8.0' '< set crossing_bound 9.0' '> set crossing_bound 8.0' | \
	    cmp - $(GRADE_DIR)/constraints/released_lines.diff

# Sign-off extracts each final layout and times it at the grade's period,
# and the study then reads sign-off's layout and parasitics one corner a
# session and sorts the endpoints by class. The same study at the released
# constraints must give sign-off's released figures. Setup fails at the
# grade's period, so a verdict of FAIL is taken and an error is not.
GRADE_LIB_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
GRADE_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
GRADE_LIBS_slow_1p08V_125C := $(GRADE_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $(GRADE_SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(GRADE_SRAM_LIB)/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
GRADE_LIBS_fast_1p32V_m40C := $(GRADE_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $(GRADE_SRAM_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(GRADE_SRAM_LIB)/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
GRADE_CORNERS  := slow_1p08V_125C fast_1p32V_m40C
GRADE_STUDY    = mkdir -p $(GRADE_DIR)/logs && STUDY_CORNER=$(2) STUDY_LIBS="$(GRADE_LIBS_$(2))" \
                 STUDY_ODB=$(GRADE_SIGNOFF)/timing_$(1)/layout/final.odb \
                 STUDY_SPEF=$(GRADE_SIGNOFF)/timing_$(1)/parasitics/$(2).spef STUDY_SDC=$(3) \
                 STUDY_REPORTS=$(GRADE_DIR)/reports/$(4) \
                 openroad -no_splash -threads 1 -exit grade/timing.tcl > $(GRADE_DIR)/logs/$(4)_$(2).log 2>&1 \
                 || { tail -20 $(GRADE_DIR)/logs/$(4)_$(2).log; exit 1; }

GRADE_TIMING_1.1 := $(GRADE_SIGNOFF)/timing_1.1/report.json
GRADE_TIMING_1.2 := $(GRADE_SIGNOFF)/timing_1.2/report.json
GRADE_STUDY_1.1  := $(GRADE_DIR)/reports/1.1/summary_fast_1p32V_m40C.rpt
GRADE_STUDY_1.2  := $(GRADE_DIR)/reports/1.2/summary_fast_1p32V_m40C.rpt

$(GRADE_TIMING_1.1): $(GRADE_SDC) $(GRADE_DESIGN) $(MOTION_FINAL).def
	signoff run $(GRADE_CONFIG) --only timing -D build=$(MOTION_DIR) --out $(@D); test $$? -le 1

$(GRADE_TIMING_1.2): $(GRADE_SDC) $(GRADE_DESIGN) $(COMPACT_FINAL).def
	signoff run $(GRADE_CONFIG) --only timing -D build=$(COMPACT_DIR) --out $(@D); test $$? -le 1

$(GRADE_STUDY_1.1): $(GRADE_TIMING_1.1) grade/timing.tcl
	$(foreach corner,$(GRADE_CORNERS),$(call GRADE_STUDY,1.1,$(corner),$(GRADE_SDC),1.1) &&) true
	$(foreach corner,$(GRADE_CORNERS),$(call GRADE_STUDY,1.1,$(corner),constraints/$(DESIGN)_func.sdc,1.1_released) &&) true

$(GRADE_STUDY_1.2): $(GRADE_TIMING_1.2) grade/timing.tcl
	$(foreach corner,$(GRADE_CORNERS),$(call GRADE_STUDY,1.2,$(corner),$(GRADE_SDC),1.2) &&) true
	$(foreach corner,$(GRADE_CORNERS),$(call GRADE_STUDY,1.2,$(corner),constraints/$(DESIGN)_func.sdc,1.2_released) &&) true

grade-timing-1.1: $(GRADE_STUDY_1.1)

grade-timing-1.2: $(GRADE_STUDY_1.2)

grade-timing: grade-timing-1.1 grade-timing-1.2

# The same study of the grade's own final layout
GRADE_TIMING_1.3 := $(GRADE_SIGNOFF)/timing_1.3/report.json
GRADE_STUDY_1.3  := $(GRADE_DIR)/reports/1.3/summary_fast_1p32V_m40C.rpt

$(GRADE_TIMING_1.3): $(GRADE_DESIGN) $(GRADE_FINAL).def
	signoff run $(GRADE_CONFIG) --only timing -D build=$(GRADE_LAYOUT) --out $(@D); test $$? -le 1

$(GRADE_STUDY_1.3): $(GRADE_TIMING_1.3) grade/timing.tcl
	$(foreach corner,$(GRADE_CORNERS),$(call GRADE_STUDY,1.3,$(corner),$(GRADE_SDC),1.3) &&) true

grade-timing-1.3: $(GRADE_STUDY_1.3)

# ----------------------------------------------------------------------------
# The grade's layout
# ----------------------------------------------------------------------------

# Release 1.1's patched sources and the grade's design description first,
# which sign-off's extraction of the routed layout reads, then every stage
# from synthesis at the grade's period. The placed stage is a target of its
# own for the early checks, and the rest waits for it.
grade-place: eco-motion-src $(GRADE_DESIGN)
	$(MAKE) place $(GRADE_VARS)

grade: grade-place
	$(MAKE) finish $(GRADE_VARS)

grade-picture: grade
	$(MAKE) picture $(GRADE_VARS) PICTURE_OUT=runs/darling_oxi_125.png

# ----------------------------------------------------------------------------
# Checks of the grade's layout
# ----------------------------------------------------------------------------

grade-early: grade-place $(GRADE_DESIGN)
	$(MAKE) early $(GRADE_VARS)

grade-floorplan-check: grade-place
	python3 scripts/check_floorplan.py $(GRADE_LAYOUT)/place.def --variant grade_125 \
	    --report $(GRADE_LAYOUT)/reports/place_regions.rpt

grade-layout-check: grade
	$(MAKE) layout-check $(GRADE_VARS)

grade-equivalence: grade
	$(MAKE) equivalence EQUIV_BUILD=$(GRADE_LAYOUT)/equivalence EQUIV_RTL="$(MOTION_RTL)" \
	    EQUIV_SYNTH=$(GRADE_LAYOUT)/synth/$(DESIGN).v EQUIV_FINAL=$(GRADE_FINAL).v EQUIV_STAGES=$(GRADE_LAYOUT)/synth/stages

grade-topmetal2-check: grade
	$(MAKE) topmetal2-check $(GRADE_VARS)

# What CI runs of the grade's layout, beside its bench at both periods
grade-layout-ci: grade-early grade-floorplan-check grade-layout-check grade-equivalence

# ----------------------------------------------------------------------------
# Sign-off and views
# ----------------------------------------------------------------------------

# The whole sign-off reads release 1.2's final DEF for the pin order, so
# 1.2 is built too
grade-signoff: grade compact $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF)/full
	$(MAKE) grade-own-checks

grade-signoff-record: grade compact $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --record --out $(GRADE_SIGNOFF)/full
	$(MAKE) grade-own-checks

# The flow's own checks on the grade's layout: scan shift, four-state
# reset, layout and clock reports with the target bars; then the floorplan
# and scan check, the clock check by group, TopMetal2 spacing and the
# equivalence of both netlists with the RTL
grade-own-checks: grade grade-floorplan-check
	$(MAKE) own-checks $(GRADE_VARS)
	$(MAKE) grade-clock-check grade-topmetal2-check grade-equivalence

grade-views: grade
	$(MAKE) views views-check $(GRADE_VARS)

# ----------------------------------------------------------------------------
# Clock check of the grade's layout
# ----------------------------------------------------------------------------

# Insertion delay of each sink by group, slew of each clock tree pin and
# each SRAM's lead over its read-data flops, on sign-off's parasitics of the
# final layout, one session a mode and corner, then against the grade's
# targets. The typical corner is sign-off's for the sinks' slew; its
# parasitics come with those of the slow corner. Tables of an earlier run
# are removed first, so that a session that writes none fails the check.
GRADE_RC            := $(GRADE_LAYOUT)/signoff_final/parasitics
GRADE_CLOCK_MODES   := func shift
GRADE_CLOCK_CORNERS := slow typ fast
GRADE_CLOCK          = mkdir -p $(GRADE_LAYOUT)/logs && BUILD_DIR=$(GRADE_LAYOUT) FLOW_VARIANT=grade_125 \
                       CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF_DIR=$(GRADE_RC) \
                       $(LAYOUT) flow/clock_groups.tcl > $(GRADE_LAYOUT)/logs/clock_groups_$(1)_$(2).log 2>&1 \
                       || { tail -20 $(GRADE_LAYOUT)/logs/clock_groups_$(1)_$(2).log; exit 1; }

.PHONY: grade-clock-check
grade-clock-check: grade
	$(MAKE) $(GRADE_RC)/slow_1p08V_125C.spef $(GRADE_VARS)
	rm -f $(GRADE_LAYOUT)/reports/clock_sinks_*.tsv $(GRADE_LAYOUT)/reports/clock_slews_*.tsv \
	    $(GRADE_LAYOUT)/reports/clock_leads_*.tsv
	$(foreach mode,$(GRADE_CLOCK_MODES),$(foreach corner,$(GRADE_CLOCK_CORNERS),$(call GRADE_CLOCK,$(mode),$(corner)) &&)) true
	python3 scripts/check_clock_groups.py $(GRADE_LAYOUT)/reports --targets flow/grade_125/clock_targets.tsv \
	    --modes $(GRADE_CLOCK_MODES) --corners $(GRADE_CLOCK_CORNERS) --report $(GRADE_LAYOUT)/reports/clock_groups.rpt

endif
