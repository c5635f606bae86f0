# ============================================================================
# Makefile
# Build, test and sign-off targets of darling_oxi
# ============================================================================

SHELL        := /bin/bash
DESIGN       := darling_oxi
CONFIG       := signoff/$(DESIGN).toml
SIGNOFF_OUT  := build/signoff

.DEFAULT_GOAL := help

include flow/flow.mk
include tests/topmetal2/topmetal2.mk
include tests/bench.mk
include tests/scan/scan.mk
include tests/reset/reset.mk
include eco/motion/eco.mk
include flow/compact/compact.mk
include grade/grade.mk
include flow/spare/spare.mk
include tests/spares/spares.mk
include tests/masks/masks.mk
include eco/blank/blank.mk
include mbist/mbist.mk
include power/power.mk
include repair/repair.mk

# ----------------------------------------------------------------------------
# Testbench and sign-off groups
# ----------------------------------------------------------------------------

.PHONY: help test bench unit early floorplan-check layout-check equivalence-ci signoff signoff-record

help:
	@echo "targets: test bench bench-quick bench-long unit synth floorplan place cts route eco finish views views-check picture early signoff signoff-record own-checks scan-check reset-check layout-check equivalence"
	@echo "revision 1.1: eco-motion eco-motion-signoff eco-motion-signoff-record eco-motion-views eco-motion-ci"
	@echo "revision 1.2: compact compact-signoff compact-signoff-record compact-views compact-picture compact-ci compact-pin-table"
	@echo "125 MHz grade (revision 1.3): cases cases-check bench-grade grade-bench grade-bench-long grade-ci grade-timing grade-sdc grade grade-signoff grade-signoff-record grade-own-checks grade-clock-check grade-views grade-picture grade-layout-ci"
	@echo "spare cells (revision 1.4): spare-plan spare spare-check spare-check-selftest spare-signoff spare-signoff-record spare-own-checks spare-clock-check spare-views spare-picture spare-ci"
	@echo "overlay blanking (revision 1.5): blank-src blank-synth blank-bench blank-bench-long blank blank-timing blank-signoff blank-signoff-record blank-own-checks blank-clock-check blank-mask-diff mask-diff-selftest blank-views blank-picture blank-ci"
	@echo "memory test (revision 1.6): mbist-src mbist-synth mbist-bench mbist-bench-long mbist-faults mbist-faults-gate mbist-faults-coverage mbist-sram-compare mbist-hand-mutants mbist-place mbist mbist-floorplan-check mbist-own-checks mbist-test-power mbist-signoff mbist-signoff-record mbist-views mbist-picture mbist-ci"
	@echo "reset and input-check repairs (release 1.6.1): repair-src repair-synth repair-bench repair-bench-ci repair-bench-long repair-hand-mutants repair-place repair-layout repair repair-early repair-floorplan-check repair-final-floorplan-check repair-layout-check repair-spare-check repair-equivalence repair-topmetal2-check repair-clock-check repair-own-checks repair-layout-ci repair-ci repair-signoff repair-signoff-record repair-test-power repair-views repair-picture"
	@echo "power recovery (revision 1.7, on hold): power power-bench power-bench-ci power-bench-long power-ci power-clock-check power-early power-equivalence power-faults power-faults-compare power-faults-compare-selftest power-faults-gate power-final-floorplan-check power-floorplan-check power-gates power-gates-unit power-groute power-layout power-layout-check power-layout-ci power-lockstep power-lockstep-faults power-lockstep-selftest power-own-checks power-picture power-place power-quiet-bench power-quiet-cases power-quiet-power power-signoff power-signoff-record power-spare-check power-src power-synth power-test-power power-topmetal2-check power-views"

# What CI runs; see .ci/run. CI builds the newest layout alone, release
# 1.6.1's, and runs the benches of every release. The layouts of releases
# 1.0 to 1.6 are rebuilt by their own sign-off targets only (make signoff,
# eco-motion-signoff, compact-signoff, grade-signoff, spare-signoff,
# blank-signoff, mbist-signoff), while their benches still run here: the
# sign-off checks of the RTL and the full-field runs of 1.0 and 1.1, the
# unit testbench, 1.2's bench, the bench at the grade's period on both
# releases' sources, the committed case sets and the grade's constraints
# against the released ones, 1.5's bench at 8.0 ns, and 1.6's bench with
# the memory test runs and its fault bench. Release 1.6.1 adds its bench
# and its new layout with the early, floorplan and final region checks,
# the spare stage with open outputs and its checks, and the equivalence of
# both netlists. Revision 1.7, on hold, keeps its bench here; the rest of
# its checks and its layout run by make power-ci.
test: bench bench-long unit eco-motion-bench eco-motion-bench-long compact-bench \
      grade-ci cases-check grade-sdc blank-bench-ci mbist-bench-ci mbist-faults power-bench-ci repair-ci

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench

equivalence-ci: $(FINAL).def
	$(MAKE) equivalence

LAYOUT_MARKERS ?= eco_drc.rpt

layout-check: $(FINAL).def
	python3 scripts/check_layout.py $(BUILD_DIR)/reports --markers $(LAYOUT_MARKERS)

unit:
	BUILD_DIR=build/unit_search SIMULATOR="$(call FOUR_STATE_SIM,build/unit_search/search.f,search_tb)" \
	  tests/unit/run_search.sh

early: $(BUILD_DIR)/place.odb
	signoff run $(CONFIG) --early $(BUILD_DIR)/place.def --out $(SIGNOFF_OUT)/early

floorplan-check: $(BUILD_DIR)/place.odb
	python3 scripts/check_floorplan.py $(BUILD_DIR)/place.def --report $(BUILD_DIR)/reports/place_regions.rpt

# The whole sign-off, from a clean build to GDS, then the project's own
# checks of what the sign-off command does not cover
signoff: finish
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full
	$(MAKE) own-checks

signoff-record: finish
	signoff run $(CONFIG) --record --out $(SIGNOFF_OUT)/full
	$(MAKE) own-checks

.PHONY: own-checks
own-checks: $(FINAL).def
	$(MAKE) scan-check reset-check layout-check final-reports clock-reports
	python3 scripts/check_targets.py --reports $(BUILD_DIR)/reports
