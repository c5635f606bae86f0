# ============================================================================
# grade.mk
# Testbench and constraints at the 125 MHz speed grade
# ============================================================================

GRADE_DIR      := build/grade_125
GRADE_CONFIG   := signoff/$(DESIGN)_125.toml
GRADE_SIGNOFF  := $(SIGNOFF_OUT)/grade_125
GRADE_DESIGN   := $(GRADE_DIR)/design.json
GRADE_SDC      := $(GRADE_DIR)/constraints/$(DESIGN)_func.sdc
MOTION_GRADE_CASES := $(MOTION_SRC)/$(GRADE_CASES)

ifeq ($(BUILD_DIR),$(START_DIR))

.PHONY: grade-cases grade-bench grade-bench-long grade-ci grade-sdc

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
	  --period $(GRADE_PERIOD_NS) --cases $(GRADE_CASES) --long

# What CI runs at the grade's period, beside the runs at the specified one
grade-ci: grade-bench grade-bench-long bench-grade

# ----------------------------------------------------------------------------
# Constraints at the grade's period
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

endif
