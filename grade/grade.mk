# ============================================================================
# grade.mk
# Testbench and timing study at the 125 MHz speed grade
# ============================================================================

GRADE_DIR      := build/grade_125
GRADE_CONFIG   := signoff/$(DESIGN)_125.toml
GRADE_SIGNOFF  := $(SIGNOFF_OUT)/grade_125
GRADE_DESIGN   := $(GRADE_DIR)/design.json
GRADE_SDC      := $(GRADE_DIR)/constraints/$(DESIGN)_func.sdc
MOTION_GRADE_CASES := $(MOTION_SRC)/$(GRADE_CASES)

ifeq ($(BUILD_DIR),$(START_DIR))

.PHONY: grade-cases grade-bench grade-bench-ci grade-bench-long grade-ci grade-sdc grade-timing grade-timing-1.1 grade-timing-1.2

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

# The functional constraints with the core_clk period alone changed, beside
# an unchanged copy of the file that they source
$(GRADE_SDC): constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_common.sdc
	mkdir -p $(@D)
	cp constraints/$(DESIGN)_common.sdc $(@D)/
	sed 's/^set core_clk_period 9\.009$$/set core_clk_period $(GRADE_PERIOD_NS)/' $< > $@
	diff $< $@ > $(GRADE_DIR)/constraints/period.diff || true
	test "$$(grep -c '^[<>]' $(GRADE_DIR)/constraints/period.diff)" = 2
	cmp constraints/$(DESIGN)_common.sdc $(@D)/$(DESIGN)_common.sdc

grade-sdc: $(GRADE_SDC)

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

endif
