# ============================================================================
# power.mk
# Power recovery of revision 1.7 in a new layout of the 125 MHz grade
# ============================================================================

POWER_DIR      := build/power
POWER_SRC      := $(POWER_DIR)/src
POWER_CONFIG   := signoff/$(DESIGN)_power.toml
POWER_SIGNOFF  := $(SIGNOFF_OUT)/power
POWER_DESIGN   := $(POWER_DIR)/design.json
POWER_LAYOUT   := $(POWER_DIR)/layout
POWER_FINAL    := $(POWER_DIR)/final/$(DESIGN)
POWER_LOGS     := $(POWER_DIR)/logs
POWER_MODULES  := $(sort $(wildcard mbist/rtl/*.sv power/rtl/*.sv))
POWER_RTL       = $(addprefix $(POWER_SRC)/,$(RTL_FILES) $(addprefix rtl/,$(notdir $(POWER_MODULES))))
POWER_PATCHES  := eco/motion/motion.patch eco/blank/rtl.patch eco/blank/bench.patch mbist/rtl.patch \
                  mbist/bench/bench.patch power/rtl.patch

# The flow's stages, report, check and view targets, pointed at the new
# layout. Its settings are the grade's with the memory test's placement
# and clock rules. Other scripts in flow/power/ are steps of their own and
# no dependency of every stage.
POWER_VARIANT_FILES = $(wildcard flow/power/settings.tcl flow/power/*.tsv flow/mbist/*.tcl flow/mbist/*.tsv flow/grade_125/*.tcl flow/grade_125/*.tsv \
                      flow/compact/*.tcl flow/compact/*.tsv)
POWER_VARS      = BUILD_DIR=$(POWER_LAYOUT) FLOW_VARIANT=power RTL_FILES="$(POWER_RTL)" TOOL_THREADS=8 \
                  SDC_FILES="$(GRADE_SDC_FILES)" SYNTH_SDC=$(GRADE_SDC) VARIANT_FILES="$(POWER_VARIANT_FILES)" \
                  CONFIG=$(POWER_CONFIG) PARASITICS_CONFIG=$(POWER_CONFIG) PARASITICS_BUILD_VAR=build \
                  SIGNOFF_OUT=$(POWER_SIGNOFF) CLOCK_BALANCE=$(POWER_LAYOUT)/clock_balance.tcl \
                  VIEW_SOURCE_func="constraints/grade_125/$(DESIGN)_func.sdc constraints/grade_125/$(DESIGN)_common.sdc" \
                  SIGNOFF_REPORT=$(POWER_SIGNOFF)/full/report.json

# Cells sized down on paths with slack after the ECO, on the routed
# layout's own parasitics, with the power recovered and the slack spent in
# reports/downsize.rpt (make power-downsize). The final layout is not
# finished from it: on trial t15 it bought 0.11 mW for 0.22 ns of setup at
# sign-off and left one pin over its capacitance limit, since sign-off reads
# the 3,044 nets that it routes again heavier than the stage does.
$(BUILD_DIR)/downsize.odb: $(BUILD_DIR)/eco.odb $(ROUTED_RC)/parasitics/slow_1p08V_125C.spef flow/power/downsize.tcl \
                           $(FLOW_COMMON)
	$(call logged,downsize,DOWNSIZE_START_DB=$(BUILD_DIR)/eco.odb DOWNSIZE_SPEF_DIR=$(ROUTED_RC)/parasitics \
	    $(LAYOUT) flow/power/downsize.tcl)

ifeq ($(BUILD_DIR),$(START_DIR))

power_logged = mkdir -p $(POWER_LOGS) && ( $(2) ) > $(POWER_LOGS)/$(1).log 2>&1 || { tail -40 $(POWER_LOGS)/$(1).log; exit 1; }

.PHONY: power-src power-synth power-bench power-bench-ci power-bench-long power-place power-groute power-layout

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of the 1.0 sources with the patches of releases 1.1 and 1.5, then
# revision 1.6's new modules and its RTL and testbench patches, and last
# revision 1.7's RTL patch and new modules. Like 1.6, revision 1.7 is the
# 125 MHz grade alone.
$(POWER_SRC)/design.json: $(POWER_PATCHES) $(POWER_MODULES) eco/motion/relocate_design.py design.json $(RTL_FILES) \
                          $(TB_SOURCES) model/oxi_model.py tests/gen_cases.py
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cp -r rtl tb model tests doc design.json $(POWER_SRC)/
	rm -rf $(POWER_SRC)/tests/cases $(POWER_SRC)/tests/cases_8ns
	cp $(POWER_MODULES) $(POWER_SRC)/rtl/
	for patch in $(POWER_PATCHES); do patch -s -d $(POWER_SRC) -p1 < $$patch || exit 1; done
	$(call power_logged,cases,cd $(POWER_SRC) && python3 tests/gen_cases.py --long --period $(GRADE_PERIOD_NS))
	python3 eco/motion/relocate_design.py $(POWER_SRC) --cases $(GRADE_CASES)

power-src: $(POWER_SRC)/design.json

$(POWER_DESIGN): $(POWER_SRC)/design.json tests/period_design.py
	python3 tests/period_design.py $(POWER_SRC)/design.json --period $(GRADE_PERIOD_NS) \
	    --cases $(POWER_SRC)/$(GRADE_CASES) --out $@

power-bench: $(POWER_DESIGN)
	signoff run $(POWER_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(POWER_SIGNOFF)/bench

power-bench-ci: $(POWER_DESIGN)
	signoff run $(POWER_CONFIG) --only lock,design,bench -j 4 --out $(POWER_SIGNOFF)/bench

POWER_BENCH := $(POWER_DIR)/bench/obj/Vdarling_oxi_tb

$(POWER_BENCH): $(POWER_SRC)/design.json $(KIT_MODELS)
	mkdir -p $(POWER_DIR)/bench
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module darling_oxi_tb --timescale 1ns/1ps --build-jobs $(BENCH_JOBS) \
	  --Mdir $(POWER_DIR)/bench/obj $(POWER_RTL) $(addprefix $(POWER_SRC)/,$(TB_SOURCES)) $(KIT_MODELS) \
	  > $(POWER_DIR)/bench/build.log 2>&1 || (tail -40 $(POWER_DIR)/bench/build.log; exit 1)

power-bench-long: $(POWER_BENCH)
	python3 $(POWER_SRC)/tests/run_bench.py --binary $(POWER_BENCH) --logs $(CURDIR)/$(POWER_DIR)/bench/logs \
	  --period $(GRADE_PERIOD_NS) --cases $(GRADE_CASES) --long --jobs $(LONG_JOBS)

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------

$(POWER_LAYOUT)/synth/$(DESIGN).v: $(POWER_SRC)/design.json tools/darling_oxi_synth.tcl $(GRADE_SDC_FILES)
	$(MAKE) $@ $(POWER_VARS)

power-synth: $(POWER_LAYOUT)/synth/$(DESIGN).v

power-place: power-src $(POWER_DESIGN)
	$(MAKE) place $(POWER_VARS)

power-layout: power-place
	$(MAKE) finish $(POWER_VARS)

# The layout through global routing and its repairs, with timing, limits and
# the SRAM edges reported before detailed routing
power-groute: power-place
	$(MAKE) cts $(POWER_VARS)
	$(call power_logged,groute,BUILD_DIR=$(POWER_LAYOUT) FLOW_VARIANT=power FLOW_THREADS=8 ROUTE_GLOBAL_ONLY=1 \
	    $(LAYOUT) flow/route.tcl)
	grep -h 'gcell edges\|sram edges' $(POWER_LOGS)/groute.log

# ----------------------------------------------------------------------------
# Spares with open outputs, and the final layout
# ----------------------------------------------------------------------------

# The layout's routed database and final DEF, which power-layout remakes
# only when its own stages change them
$(POWER_LAYOUT)/eco.odb $(POWER_LAYOUT)/final/$(DESIGN).def: power-layout ;

$(eval $(call spare_open_stage,power-spare,$(POWER_DIR),$(POWER_LAYOUT)/eco.odb,$(POWER_LAYOUT)/final/$(DESIGN).def,$(POWER_DIR)/plan))

.PHONY: power-downsize
power-downsize: power-layout
	$(MAKE) $(POWER_LAYOUT)/downsize.odb $(POWER_VARS)

# The outline and the scan chains are the layout's
power: power-spare
	cp $(POWER_LAYOUT)/reports/outline.rpt $(POWER_LAYOUT)/reports/scan_chains.rpt $(POWER_DIR)/reports/

power-picture: power flow/picture.tcl
	$(call power_logged,picture,QT_QPA_PLATFORM=offscreen FLOW_VARIANT=power BUILD_DIR=$(POWER_DIR) \
	    PICTURE_DEF=$(POWER_FINAL).def PICTURE_PNG=$(POWER_DIR)/reports/final.png openroad -exit flow/picture.tcl)
	convert $(POWER_DIR)/reports/final.png -resize 600x -colors 64 runs/darling_oxi_power.png

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

# The flow's report, check and view targets on the final layout, whose last
# stage is the spare stage
POWER_FINAL_VARS = BUILD_DIR=$(POWER_DIR) FLOW_VARIANT=power RTL_FILES="$(POWER_RTL)" \
                   SDC_FILES="$(GRADE_SDC_FILES)" VARIANT_FILES="$(POWER_VARIANT_FILES)" \
                   CONFIG=$(POWER_CONFIG) PARASITICS_CONFIG=$(POWER_CONFIG) PARASITICS_BUILD_VAR=build \
                   FINAL_STAGE=spare LAYOUT_MARKERS=spare_drc.rpt SIGNOFF_OUT=$(POWER_SIGNOFF) \
                   RESET_SYNTH=$(POWER_LAYOUT)/synth/$(DESIGN).v SCAN_ARGS="--spare-prefix spare_" \
                   CLOCK_SPARE_PREFIX=spare_ \
                   VIEW_SOURCE_func="constraints/grade_125/$(DESIGN)_func.sdc constraints/grade_125/$(DESIGN)_common.sdc" \
                   SIGNOFF_REPORT=$(POWER_SIGNOFF)/full/report.json \
                   SPARE_FINAL_DEF=$(POWER_FINAL).def SPARE_REPORT=$(POWER_DIR)/reports/spares.rpt \
                   SPARE_MAP=$(POWER_DIR)/reports/spare_map.tsv \
                   SPARE_CHECK_ARGS="--access $(POWER_DIR)/reports/spare_access.tsv --open-outputs" \
                   VIEW_SDC_BY_CORNER=1

.PHONY: power-test-power power-spare power power-picture power-early power-floorplan-check power-final-floorplan-check \
        power-layout-check power-spare-check power-equivalence power-topmetal2-check power-clock-check \
        power-own-checks power-layout-ci power-ci power-signoff power-signoff-record power-views

power-early: power-place $(POWER_DESIGN)
	$(MAKE) early $(POWER_VARS)

# The placed layout against the floorplan, the scan plan and the memory
# test's placement bars, then the final layout's regions, chains and bars.
# The test logic's cells (104,000 um2, 1,158 flops of them) fill release
# 1.2's fixed outline past the plan's placed-region bar. A region over it
# (the centre, 83.2% in trial t8) is listed as a miss, and the routed layout
# judges it.
POWER_DENSITY_MISS = "the memory test's cells in release 1.2's fixed outline"

power-floorplan-check: power-place
	python3 scripts/check_floorplan.py $(POWER_LAYOUT)/place.def --variant mbist --mbist \
	    --density-miss $(POWER_DENSITY_MISS) --report $(POWER_LAYOUT)/reports/place_regions.rpt

power-final-floorplan-check: power
	python3 scripts/check_floorplan.py $(POWER_FINAL).def --variant mbist --mbist --spare-prefix spare_ --final \
	    --report $(POWER_DIR)/reports/final_regions.rpt

power-layout-check: power
	$(MAKE) layout-check $(POWER_FINAL_VARS)

power-spare-check: power
	$(MAKE) spare-check $(POWER_FINAL_VARS)

power-equivalence: power
	$(MAKE) equivalence EQUIV_BUILD=$(POWER_DIR)/equivalence EQUIV_RTL="$(POWER_RTL)" \
	    EQUIV_SYNTH=$(POWER_LAYOUT)/synth/$(DESIGN).v EQUIV_FINAL=$(POWER_FINAL).v EQUIV_STAGES=$(POWER_LAYOUT)/synth/stages

power-topmetal2-check: power
	$(MAKE) topmetal2-check $(POWER_FINAL_VARS)

# Clock check by group on sign-off's parasitics of the final layout, the
# SRAMs' test clock pins among the SRAM sinks
POWER_RC     := $(POWER_DIR)/signoff_final/parasitics
POWER_CLOCK   = mkdir -p $(POWER_LOGS) && BUILD_DIR=$(POWER_DIR) FLOW_VARIANT=power \
                CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF_DIR=$(POWER_RC) CLOCK_SPARE_PREFIX=spare_ \
                $(LAYOUT) flow/clock_groups.tcl > $(POWER_LOGS)/clock_groups_$(1)_$(2).log 2>&1 \
                || { tail -20 $(POWER_LOGS)/clock_groups_$(1)_$(2).log; exit 1; }

power-clock-check: power
	$(MAKE) $(POWER_RC)/slow_1p08V_125C.spef $(POWER_FINAL_VARS)
	rm -f $(POWER_DIR)/reports/clock_sinks_*.tsv $(POWER_DIR)/reports/clock_slews_*.tsv \
	    $(POWER_DIR)/reports/clock_leads_*.tsv
	$(foreach mode,$(GRADE_CLOCK_MODES),$(foreach corner,$(GRADE_CLOCK_CORNERS),$(call POWER_CLOCK,$(mode),$(corner)) &&)) true
	python3 scripts/check_clock_groups.py $(POWER_DIR)/reports --targets flow/grade_125/clock_targets.tsv \
	    --modes $(GRADE_CLOCK_MODES) --corners $(GRADE_CLOCK_CORNERS) --report $(POWER_DIR)/reports/clock_groups.rpt

# The grade's own checks on the final layout (scan shift, four-state reset,
# layout and clock reports with the target bars), then the floorplan and
# scan check with the collars, the spare check with its reach, the clock
# check by group, TopMetal2 spacing and the equivalence of both netlists
# with the patched RTL
power-own-checks: power power-floorplan-check power-final-floorplan-check
	$(MAKE) own-checks $(POWER_FINAL_VARS)
	$(MAKE) power-spare-check power-clock-check power-topmetal2-check power-equivalence

# What CI runs of revision 1.7: the bench at 8.0 ns on the patched sources,
# the fault bench, the layout with its early and floorplan checks, the spare
# stage with its checks, and the equivalence of both netlists
power-layout-ci: power-early power-floorplan-check power-final-floorplan-check power-layout-check \
                 power-spare-check power-equivalence

power-ci: power-bench-ci power-faults power-faults-compare power-gates power-lockstep power-layout-ci

# ----------------------------------------------------------------------------
# Sign-off and views
# ----------------------------------------------------------------------------

# The whole sign-off reads release 1.6's final DEF for the ports, pins and
# outline, so 1.6 is built too
power-signoff: power mbist $(POWER_DESIGN)
	signoff run $(POWER_CONFIG) --out $(POWER_SIGNOFF)/full
	$(MAKE) power-own-checks

power-signoff-record: power mbist $(POWER_DESIGN)
	signoff run $(POWER_CONFIG) --record --out $(POWER_SIGNOFF)/full
	$(MAKE) power-own-checks

# Power and static drop of the final layout with the memory test's run as
# the workload
power-test-power: power $(POWER_DESIGN)
	signoff run signoff/$(DESIGN)_power_test.toml --only power,ir -j 4 --out $(POWER_SIGNOFF)/test_power

# The same with video stopped before the test, on the testbench's run of a
# case set of its own, which power-quiet-bench checks on the RTL first
.PHONY: power-quiet-power

power-quiet-power: power $(POWER_DESIGN) power-quiet-bench
	signoff run signoff/$(DESIGN)_power_quiet.toml --only power,ir -j 4 --out $(POWER_SIGNOFF)/quiet_power

power-views: power
	$(MAKE) views views-check spare-check $(POWER_FINAL_VARS)
	cp $(POWER_DIR)/reports/spare_map.tsv $(POWER_DIR)/views/$(DESIGN)_spare_map.tsv
	python3 scripts/check_spare_map.py $(POWER_DIR)/views/$(DESIGN)_spare_map.tsv --netlist $(POWER_DIR)/views/$(DESIGN).v \
	    --report $(POWER_DIR)/reports/spare_map_readback.rpt

endif

include power/bench/bench.mk
