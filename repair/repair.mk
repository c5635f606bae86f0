# ============================================================================
# repair.mk
# Release 1.6.1: release 1.6 with the reset and input-check repairs, in a
# new layout of the 125 MHz grade
# ============================================================================

REPAIR_DIR      := build/repair
REPAIR_SRC      := $(REPAIR_DIR)/src
REPAIR_CONFIG   := signoff/$(DESIGN)_repair.toml
REPAIR_SIGNOFF  := $(SIGNOFF_OUT)/repair
REPAIR_DESIGN   := $(REPAIR_DIR)/design.json
REPAIR_LAYOUT   := $(REPAIR_DIR)/layout
REPAIR_FINAL    := $(REPAIR_DIR)/final/$(DESIGN)
REPAIR_LOGS     := $(REPAIR_DIR)/logs
REPAIR_RTL       = $(addprefix $(REPAIR_SRC)/,$(RTL_FILES) $(addprefix rtl/,$(notdir $(MBIST_MODULES))))
REPAIR_PATCHES  := $(MBIST_PATCHES) repair/rtl.patch $(wildcard repair/bench/bench.patch)

# Release 1.6's settings, placement and clock rules, with the spare
# pockets and routed repairs of flow/repair/settings.tcl
REPAIR_VARIANT_FILES = $(wildcard flow/repair/*.tcl) $(MBIST_VARIANT_FILES)
REPAIR_VARS      = BUILD_DIR=$(REPAIR_LAYOUT) FLOW_VARIANT=repair RTL_FILES="$(REPAIR_RTL)" \
                   SDC_FILES="$(GRADE_SDC_FILES)" SYNTH_SDC=$(GRADE_SDC) VARIANT_FILES="$(REPAIR_VARIANT_FILES)" \
                   CONFIG=$(REPAIR_CONFIG) PARASITICS_CONFIG=$(REPAIR_CONFIG) PARASITICS_BUILD_VAR=build \
                   SIGNOFF_OUT=$(REPAIR_SIGNOFF) CLOCK_BALANCE=$(REPAIR_LAYOUT)/clock_balance.tcl \
                   VIEW_SOURCE_func="constraints/grade_125/$(DESIGN)_func.sdc constraints/grade_125/$(DESIGN)_common.sdc" \
                   SIGNOFF_REPORT=$(REPAIR_SIGNOFF)/full/report.json

ifeq ($(BUILD_DIR),$(START_DIR))

repair_logged = mkdir -p $(REPAIR_LOGS) && ( $(2) ) > $(REPAIR_LOGS)/$(1).log 2>&1 || { tail -40 $(REPAIR_LOGS)/$(1).log; exit 1; }

.PHONY: repair-src repair-synth repair-bench repair-bench-ci repair-bench-long repair-hand-mutants repair-place \
        repair-layout

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Release 1.6's sources and patches, then the repair's RTL and testbench
# patches. The copy is made in a scratch folder and only files whose
# content changed are written into the source folder, so that a change of
# the testbench alone leaves the layout's inputs as they were.
$(REPAIR_SRC)/design.json: $(REPAIR_PATCHES) $(MBIST_MODULES) eco/motion/relocate_design.py design.json $(RTL_FILES) \
                           $(TB_SOURCES) model/oxi_model.py tests/gen_cases.py
	rm -rf $(REPAIR_DIR)/src.new
	mkdir -p $(REPAIR_DIR)/src.new $(REPAIR_SRC)
	cp -r rtl tb model tests doc design.json $(REPAIR_DIR)/src.new/
	rm -rf $(REPAIR_DIR)/src.new/tests/cases $(REPAIR_DIR)/src.new/tests/cases_8ns
	cp $(MBIST_MODULES) $(REPAIR_DIR)/src.new/rtl/
	for patch in $(REPAIR_PATCHES); do patch -s -d $(REPAIR_DIR)/src.new -p1 < $$patch || exit 1; done
	find $(REPAIR_DIR)/src.new -name '*.orig' -delete
	rsync -rc --delete --exclude /tests/cases --exclude /tests/cases_8ns $(REPAIR_DIR)/src.new/ $(REPAIR_SRC)/
	rm -rf $(REPAIR_DIR)/src.new
	$(call repair_logged,cases,cd $(REPAIR_SRC) && python3 tests/gen_cases.py --long --period $(GRADE_PERIOD_NS))
	python3 eco/motion/relocate_design.py $(REPAIR_SRC) --cases $(GRADE_CASES)
	touch $@

repair-src: $(REPAIR_SRC)/design.json

$(REPAIR_DESIGN): $(REPAIR_SRC)/design.json tests/period_design.py
	python3 tests/period_design.py $(REPAIR_SRC)/design.json --period $(GRADE_PERIOD_NS) \
	    --cases $(REPAIR_SRC)/$(GRADE_CASES) --out $@

repair-bench: $(REPAIR_DESIGN)
	signoff run $(REPAIR_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(REPAIR_SIGNOFF)/bench

repair-bench-ci: $(REPAIR_DESIGN)
	signoff run $(REPAIR_CONFIG) --only lock,design,bench -j 4 --out $(REPAIR_SIGNOFF)/bench

# The full-field runs at 8.0 ns, among them the cut row 0 right after a
# complete field
REPAIR_BENCH := $(REPAIR_DIR)/bench/obj/Vdarling_oxi_tb

$(REPAIR_BENCH): $(REPAIR_SRC)/design.json $(KIT_MODELS)
	mkdir -p $(REPAIR_DIR)/bench
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module darling_oxi_tb --timescale 1ns/1ps --build-jobs $(BENCH_JOBS) \
	  --Mdir $(REPAIR_DIR)/bench/obj $(REPAIR_RTL) $(addprefix $(REPAIR_SRC)/,$(TB_SOURCES)) $(KIT_MODELS) \
	  > $(REPAIR_DIR)/bench/build.log 2>&1 || (tail -40 $(REPAIR_DIR)/bench/build.log; exit 1)

repair-bench-long: $(REPAIR_BENCH)
	python3 $(REPAIR_SRC)/tests/run_bench.py --binary $(REPAIR_BENCH) --logs $(CURDIR)/$(REPAIR_DIR)/bench/logs \
	  --period $(GRADE_PERIOD_NS) --cases $(GRADE_CASES) --long --jobs $(LONG_JOBS)

# The hand-planted mutants of the repaired logic, and release 1.6's RTL,
# against the repair's runs
repair-hand-mutants: $(REPAIR_SRC)/design.json mbist-src
	python3 repair/bench/hand_mutants.py --source $(REPAIR_SRC) --before $(MBIST_SRC) \
	    --work $(REPAIR_DIR)/hand_mutants --jobs 6

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------

$(REPAIR_LAYOUT)/synth/$(DESIGN).v: $(REPAIR_SRC)/design.json tools/darling_oxi_synth.tcl $(GRADE_SDC_FILES)
	$(MAKE) $@ $(REPAIR_VARS)

repair-synth: $(REPAIR_LAYOUT)/synth/$(DESIGN).v

repair-place: repair-src $(REPAIR_DESIGN)
	$(MAKE) place $(REPAIR_VARS)

repair-layout: repair-place
	$(MAKE) finish $(REPAIR_VARS)

# ----------------------------------------------------------------------------
# Spares with open outputs, and the final layout
# ----------------------------------------------------------------------------

$(REPAIR_LAYOUT)/eco.odb $(REPAIR_LAYOUT)/final/$(DESIGN).def: repair-layout ;

$(eval $(call spare_open_stage,repair-spare,$(REPAIR_DIR),$(REPAIR_LAYOUT)/eco.odb,$(REPAIR_LAYOUT)/final/$(DESIGN).def,$(REPAIR_DIR)/plan))

.PHONY: repair repair-picture
repair: repair-spare
	cp $(REPAIR_LAYOUT)/reports/outline.rpt $(REPAIR_LAYOUT)/reports/scan_chains.rpt $(REPAIR_DIR)/reports/

repair-picture: repair flow/picture.tcl
	$(call repair_logged,picture,QT_QPA_PLATFORM=offscreen FLOW_VARIANT=repair BUILD_DIR=$(REPAIR_DIR) \
	    PICTURE_DEF=$(REPAIR_FINAL).def PICTURE_PNG=$(REPAIR_DIR)/reports/final.png openroad -exit flow/picture.tcl)
	convert $(REPAIR_DIR)/reports/final.png -resize 600x -colors 64 runs/darling_oxi_repair.png

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

REPAIR_FINAL_VARS = BUILD_DIR=$(REPAIR_DIR) FLOW_VARIANT=repair RTL_FILES="$(REPAIR_RTL)" \
                    SDC_FILES="$(GRADE_SDC_FILES)" VARIANT_FILES="$(REPAIR_VARIANT_FILES)" \
                    CONFIG=$(REPAIR_CONFIG) PARASITICS_CONFIG=$(REPAIR_CONFIG) PARASITICS_BUILD_VAR=build \
                    FINAL_STAGE=spare LAYOUT_MARKERS=spare_drc.rpt SIGNOFF_OUT=$(REPAIR_SIGNOFF) \
                    RESET_SYNTH=$(REPAIR_LAYOUT)/synth/$(DESIGN).v SCAN_ARGS="--spare-prefix spare_" \
                    CLOCK_SPARE_PREFIX=spare_ \
                    VIEW_SOURCE_func="constraints/grade_125/$(DESIGN)_func.sdc constraints/grade_125/$(DESIGN)_common.sdc" \
                    SIGNOFF_REPORT=$(REPAIR_SIGNOFF)/full/report.json \
                    SPARE_FINAL_DEF=$(REPAIR_FINAL).def SPARE_REPORT=$(REPAIR_DIR)/reports/spares.rpt \
                    SPARE_MAP=$(REPAIR_DIR)/reports/spare_map.tsv \
                    SPARE_CHECK_ARGS="--access $(REPAIR_DIR)/reports/spare_access.tsv --open-outputs" \
                    VIEW_SDC_BY_CORNER=1

.PHONY: repair-early repair-floorplan-check repair-final-floorplan-check repair-layout-check repair-spare-check \
        repair-equivalence repair-topmetal2-check repair-clock-check repair-own-checks repair-layout-ci repair-ci \
        repair-signoff repair-signoff-record repair-test-power repair-views

repair-early: repair-place $(REPAIR_DESIGN)
	$(MAKE) early $(REPAIR_VARS)

# The placed layout against the floorplan, the scan plan and the memory
# test's placement bars, then the final layout's regions, chains and bars,
# with release 1.6's listed density misses
repair-floorplan-check: repair-place
	python3 scripts/check_floorplan.py $(REPAIR_LAYOUT)/place.def --variant mbist --mbist \
	    --density-miss $(MBIST_DENSITY_MISS) --report $(REPAIR_LAYOUT)/reports/place_regions.rpt

repair-final-floorplan-check: repair
	python3 scripts/check_floorplan.py $(REPAIR_FINAL).def --variant mbist --mbist --spare-prefix spare_ --final \
	    --report $(REPAIR_DIR)/reports/final_regions.rpt

repair-layout-check: repair
	$(MAKE) layout-check $(REPAIR_FINAL_VARS)

repair-spare-check: repair
	$(MAKE) spare-check $(REPAIR_FINAL_VARS)

repair-equivalence: repair
	$(MAKE) equivalence EQUIV_BUILD=$(REPAIR_DIR)/equivalence EQUIV_RTL="$(REPAIR_RTL)" \
	    EQUIV_SYNTH=$(REPAIR_LAYOUT)/synth/$(DESIGN).v EQUIV_FINAL=$(REPAIR_FINAL).v EQUIV_STAGES=$(REPAIR_LAYOUT)/synth/stages

repair-topmetal2-check: repair
	$(MAKE) topmetal2-check $(REPAIR_FINAL_VARS)

# Clock check by group on sign-off's parasitics of the final layout, the
# SRAMs' test clock pins among the SRAM sinks
REPAIR_RC    := $(REPAIR_DIR)/signoff_final/parasitics
REPAIR_CLOCK  = mkdir -p $(REPAIR_LOGS) && BUILD_DIR=$(REPAIR_DIR) FLOW_VARIANT=repair \
                CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF_DIR=$(REPAIR_RC) CLOCK_SPARE_PREFIX=spare_ \
                $(LAYOUT) flow/clock_groups.tcl > $(REPAIR_LOGS)/clock_groups_$(1)_$(2).log 2>&1 \
                || { tail -20 $(REPAIR_LOGS)/clock_groups_$(1)_$(2).log; exit 1; }

repair-clock-check: repair
	$(MAKE) $(REPAIR_RC)/slow_1p08V_125C.spef $(REPAIR_FINAL_VARS)
	rm -f $(REPAIR_DIR)/reports/clock_sinks_*.tsv $(REPAIR_DIR)/reports/clock_slews_*.tsv \
	    $(REPAIR_DIR)/reports/clock_leads_*.tsv
	$(foreach mode,$(GRADE_CLOCK_MODES),$(foreach corner,$(GRADE_CLOCK_CORNERS),$(call REPAIR_CLOCK,$(mode),$(corner)) &&)) true
	python3 scripts/check_clock_groups.py $(REPAIR_DIR)/reports --targets flow/grade_125/clock_targets.tsv \
	    --modes $(GRADE_CLOCK_MODES) --corners $(GRADE_CLOCK_CORNERS) --report $(REPAIR_DIR)/reports/clock_groups.rpt

# The grade's own checks on the final layout (scan shift, four-state reset,
# layout and clock reports with the target bars), then the floorplan and
# scan check with the collars, the spare check with its reach, the clock
# check by group, TopMetal2 spacing and the equivalence of both netlists
# with the patched RTL
repair-own-checks: repair repair-floorplan-check repair-final-floorplan-check
	$(MAKE) own-checks $(REPAIR_FINAL_VARS)
	$(MAKE) repair-spare-check repair-clock-check repair-topmetal2-check repair-equivalence

# What CI runs of release 1.6.1: the bench at 8.0 ns on the patched
# sources with its full-field runs, the layout with its early and
# floorplan checks, the spare stage with its checks, and the equivalence
# of both netlists
repair-layout-ci: repair-early repair-floorplan-check repair-final-floorplan-check repair-layout-check \
                  repair-spare-check repair-equivalence

repair-ci: repair-bench-ci repair-bench-long repair-layout-ci

# ----------------------------------------------------------------------------
# Sign-off and views
# ----------------------------------------------------------------------------

# The whole sign-off reads release 1.6's final DEF for the ports and pins,
# so 1.6 is built too
repair-signoff: repair mbist $(REPAIR_DESIGN)
	signoff run $(REPAIR_CONFIG) --out $(REPAIR_SIGNOFF)/full
	$(MAKE) repair-own-checks

repair-signoff-record: repair mbist $(REPAIR_DESIGN)
	signoff run $(REPAIR_CONFIG) --record --out $(REPAIR_SIGNOFF)/full
	$(MAKE) repair-own-checks

# Power and static drop of the final layout with the memory test's run as
# the workload
repair-test-power: repair $(REPAIR_DESIGN)
	signoff run signoff/$(DESIGN)_repair_test.toml --only power,ir -j 4 --out $(REPAIR_SIGNOFF)/test_power

repair-views: repair
	$(MAKE) views views-check spare-check $(REPAIR_FINAL_VARS)
	cp $(REPAIR_DIR)/reports/spare_map.tsv $(REPAIR_DIR)/views/$(DESIGN)_spare_map.tsv
	python3 scripts/check_spare_map.py $(REPAIR_DIR)/views/$(DESIGN)_spare_map.tsv --netlist $(REPAIR_DIR)/views/$(DESIGN).v \
	    --report $(REPAIR_DIR)/reports/spare_map_readback.rpt

endif
