# ============================================================================
# blank.mk
# Overlay blanking of revision 1.5, metal-only on release 1.4
# ============================================================================

BLANK_DIR      := build/blank
BLANK_SRC      := $(BLANK_DIR)/src
BLANK_CONFIG   := signoff/$(DESIGN)_blank.toml
BLANK_SIGNOFF  := $(SIGNOFF_OUT)/blank
BLANK_DESIGN   := $(BLANK_DIR)/design.json
BLANK_LAYOUT   := $(BLANK_DIR)/layout
BLANK_FINAL    := $(BLANK_DIR)/final/$(DESIGN)
BLANK_LOGS     := $(BLANK_DIR)/logs
BLANK_RTL       = $(addprefix $(BLANK_SRC)/,$(RTL_FILES))
BLANK_PATCHES  := eco/motion/motion.patch eco/blank/rtl.patch eco/blank/bench.patch
BLANK_PATCH    := $(BLANK_DIR)/patch
BLANK_USED     := $(BLANK_PATCH)/used_spares.txt

# The flow's report, check and view targets, pointed at the change's
# build. Its settings are the grade's and its synthesized netlist is the
# patched RTL's; the spares it uses are sinks, chain flops and design cells.
BLANK_VARS      = BUILD_DIR=$(BLANK_DIR) FLOW_VARIANT=grade_125 RTL_FILES="$(BLANK_RTL)" \
                  SDC_FILES="$(GRADE_SDC_FILES)" \
                  VARIANT_FILES="$(wildcard flow/grade_125/*.tcl) $(wildcard flow/compact/*.tcl flow/compact/*.tsv)" \
                  CONFIG=$(BLANK_CONFIG) PARASITICS_CONFIG=$(BLANK_CONFIG) PARASITICS_BUILD_VAR=build \
                  FINAL_STAGE=blank LAYOUT_MARKERS=blank_route_drc.rpt SIGNOFF_OUT=$(BLANK_SIGNOFF) \
                  RESET_SYNTH=$(BLANK_LAYOUT)/synth/$(DESIGN).v \
                  SCAN_ARGS="--spare-prefix spare_ --used-spares $(BLANK_USED)" \
                  CLOCK_SPARE_PREFIX=spare_ CLOCK_USED_SPARES=$(BLANK_USED) \
                  VIEW_SOURCE_func="constraints/grade_125/$(DESIGN)_func.sdc constraints/grade_125/$(DESIGN)_common.sdc" \
                  SIGNOFF_REPORT=$(BLANK_SIGNOFF)/full/report.json \
                  SPARE_FINAL_DEF=$(BLANK_FINAL).def SPARE_REPORT=$(BLANK_DIR)/reports/spares.rpt \
                  SPARE_MAP=$(BLANK_DIR)/reports/spare_map.tsv \
                  SPARE_CHECK_ARGS="--used $(BLANK_USED) --access $(BLANK_PATCH)/spare_access.tsv"

ifeq ($(BUILD_DIR),$(START_DIR))

blank_logged = mkdir -p $(BLANK_LOGS) && ( $(2) ) > $(BLANK_LOGS)/$(1).log 2>&1 || { tail -40 $(BLANK_LOGS)/$(1).log; exit 1; }

.PHONY: blank-src blank-synth blank-bench blank-bench-long blank blank-floorplan-check blank-layout-check \
        blank-equivalence blank-spare-check blank-clock-check blank-topmetal2-check blank-mask-diff blank-own-checks \
        blank-signoff blank-signoff-record blank-views blank-ci

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of the 1.0 sources with release 1.1's patch and then revision 1.5's
# RTL and testbench patches applied. Revision 1.5 is the 125 MHz grade only,
# so the copy holds the case set for the grade's period alone.
$(BLANK_SRC)/design.json: $(BLANK_PATCHES) eco/motion/relocate_design.py design.json $(RTL_FILES) \
                          $(TB_SOURCES) model/oxi_model.py tests/gen_cases.py
	rm -rf $(BLANK_SRC)
	mkdir -p $(BLANK_SRC)
	cp -r rtl tb model tests doc design.json $(BLANK_SRC)/
	rm -rf $(BLANK_SRC)/tests/cases $(BLANK_SRC)/tests/cases_8ns
	for patch in $(BLANK_PATCHES); do patch -s -d $(BLANK_SRC) -p1 < $$patch || exit 1; done
	$(call blank_logged,cases,cd $(BLANK_SRC) && python3 tests/gen_cases.py --long --period $(GRADE_PERIOD_NS))
	python3 eco/motion/relocate_design.py $(BLANK_SRC) --cases $(GRADE_CASES)

blank-src: $(BLANK_SRC)/design.json

# The design description at the grade's period, as the grade's is made
$(BLANK_DESIGN): $(BLANK_SRC)/design.json tests/period_design.py
	python3 tests/period_design.py $(BLANK_SRC)/design.json --period $(GRADE_PERIOD_NS) \
	    --cases $(BLANK_SRC)/$(GRADE_CASES) --out $@

blank-bench: $(BLANK_DESIGN)
	signoff run $(BLANK_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BLANK_SIGNOFF)/bench

# The full-field runs of the patched testbench at the grade's period
BLANK_BENCH := $(BLANK_DIR)/bench/obj/Vdarling_oxi_tb

$(BLANK_BENCH): $(BLANK_SRC)/design.json $(KIT_MODELS)
	mkdir -p $(BLANK_DIR)/bench
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module darling_oxi_tb --timescale 1ns/1ps --build-jobs $(BENCH_JOBS) \
	  --Mdir $(BLANK_DIR)/bench/obj $(BLANK_RTL) $(addprefix $(BLANK_SRC)/,$(TB_SOURCES)) $(KIT_MODELS) \
	  > $(BLANK_DIR)/bench/build.log 2>&1 || (tail -40 $(BLANK_DIR)/bench/build.log; exit 1)

blank-bench-long: $(BLANK_BENCH)
	python3 $(BLANK_SRC)/tests/run_bench.py --binary $(BLANK_BENCH) --logs $(CURDIR)/$(BLANK_DIR)/bench/logs \
	  --period $(GRADE_PERIOD_NS) --cases $(GRADE_CASES) --long --jobs $(LONG_JOBS)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL at the grade's period
# ----------------------------------------------------------------------------

BLANK_VARS_SYNTH = BUILD_DIR=$(BLANK_LAYOUT) FLOW_VARIANT=grade_125 RTL_FILES="$(BLANK_RTL)" \
                   SDC_FILES="$(GRADE_SDC_FILES)" SYNTH_SDC=$(GRADE_SDC)

$(BLANK_LAYOUT)/synth/$(DESIGN).v: $(BLANK_SRC)/design.json tools/darling_oxi_synth.tcl $(GRADE_SDC_FILES)
	$(MAKE) $@ $(BLANK_VARS_SYNTH)

blank-synth: $(BLANK_LAYOUT)/synth/$(DESIGN).v

# ----------------------------------------------------------------------------
# Metal-only stage on release 1.4's routed database
# ----------------------------------------------------------------------------

BLANK_STAGE     = BUILD_DIR=$(BLANK_DIR) FLOW_VARIANT=grade_125

# Release 1.4's final layout, database and spare map
$(SPARE_FINAL).odb: $(SPARE_FINAL).gds ;
$(SPARE_MAP): $(SPARE_FINAL).gds
	$(MAKE) spare-check $(SPARE_VARS)

# Spare outputs that 1.4's wiring leaves open or shuts in
$(BLANK_PATCH)/spare_access.tsv: $(SPARE_FINAL).odb eco/blank/spare_access.tcl
	mkdir -p $(BLANK_PATCH)
	$(call blank_logged,spare_access,$(BLANK_STAGE) BLANK_START_DB=$(SPARE_FINAL).odb BLANK_ACCESS=$@ \
	    $(LAYOUT) eco/blank/spare_access.tcl)

# Patch cells onto the nearest free spares, with the flop's hook-ups
$(BLANK_PATCH)/mapped.tsv: eco/blank/patch.tsv eco/blank/map_patch.py $(SPARE_MAP) $(BLANK_PATCH)/spare_access.tsv
	mkdir -p $(BLANK_DIR)/reports
	python3 eco/blank/map_patch.py eco/blank/patch.tsv --def $(SPARE_FINAL).def --map $(SPARE_MAP) \
	    --access $(BLANK_PATCH)/spare_access.tsv --out $@ --used $(BLANK_PATCH)/used_spares.txt \
	    --report $(BLANK_DIR)/reports/patch_map.rpt

# Connections, then the changed nets routed with every other wire held,
# then their wiring spliced into the patched layout
$(BLANK_DIR)/connect.def: $(BLANK_PATCH)/mapped.tsv eco/blank/connect.tcl $(FLOW_COMMON)
	$(call blank_logged,connect,$(BLANK_STAGE) BLANK_START_DB=$(SPARE_FINAL).odb BLANK_MAPPED=$< \
	    $(LAYOUT) eco/blank/connect.tcl)

$(BLANK_DIR)/route_changed.def: $(BLANK_DIR)/connect.def eco/blank/route_changed.tcl
	$(call blank_logged,route_changed,$(BLANK_STAGE) $(LAYOUT) eco/blank/route_changed.tcl)

$(BLANK_DIR)/blank.def: $(BLANK_DIR)/route_changed.def eco/blank/splice_routes.py
	python3 eco/blank/splice_routes.py --start $(SPARE_FINAL).def --patched $(BLANK_DIR)/connect.def \
	    --routed $< --changed $(BLANK_DIR)/changed_nets.txt --window $(BLANK_DIR)/route_window.txt \
	    --out $@ --report $(BLANK_DIR)/reports/splice.rpt

$(BLANK_DIR)/blank.odb: $(BLANK_DIR)/blank.def eco/blank/read_routed.tcl
	$(call blank_logged,read_routed,$(BLANK_STAGE) $(LAYOUT) eco/blank/read_routed.tcl)

$(BLANK_FINAL).def: $(BLANK_DIR)/blank.odb flow/finish.tcl
	$(call blank_logged,finish,$(BLANK_STAGE) FINISH_STAGE=blank FINISH_DIR=final $(LAYOUT) flow/finish.tcl)

# The outline is 1.4's, and the scan chains are traced on the final layout
$(BLANK_FINAL).gds: $(BLANK_FINAL).def flow/merge_gds.py
	$(call blank_logged,merge_gds,klayout -b -r flow/merge_gds.py -rd def_file=$(BLANK_FINAL).def -rd gds=$@)
	cp $(SPARE_DIR)/reports/outline.rpt $(BLANK_DIR)/reports/

blank: $(BLANK_FINAL).gds

# Layout picture with the changed nets drawn and the used spares ringed
.PHONY: blank-picture
blank-picture: blank flow/picture.tcl scripts/change_picture.py
	$(call blank_logged,picture,QT_QPA_PLATFORM=offscreen FLOW_VARIANT=grade_125 BUILD_DIR=$(BLANK_DIR) \
	    PICTURE_DEF=$(BLANK_FINAL).def PICTURE_PNG=$(BLANK_DIR)/reports/final.png PICTURE_AREA="0 0 3072 2048" \
	    openroad -exit flow/picture.tcl)
	python3 scripts/change_picture.py $(BLANK_DIR)/reports/final.png --def $(BLANK_FINAL).def \
	    --changed $(BLANK_DIR)/changed_nets.txt --mapped $(BLANK_PATCH)/mapped.tsv --map $(SPARE_MAP) \
	    --die 3072 2048 --out runs/darling_oxi_blank.png

# ----------------------------------------------------------------------------
# Checks of the changed layout
# ----------------------------------------------------------------------------

# Chains traced on the final layout, the used flop on one of them, every
# other spare flop on none; the traced lengths are what the scan shift
# expects, and they must be 1.4's grown by one flop for each used spare flop
blank-floorplan-check: blank
	grep sdfrbpq $(BLANK_USED) > $(BLANK_PATCH)/used_flops.txt
	python3 scripts/check_floorplan.py $(BLANK_FINAL).def --variant grade_125 --spare-prefix spare_ --final \
	    --used-spares $(BLANK_PATCH)/used_flops.txt --chains-report $(BLANK_DIR)/reports/scan_chains.rpt \
	    --report $(BLANK_DIR)/reports/final_regions.rpt
	@grown=$$(paste <(awk '{print $$4}' $(SPARE_DIR)/reports/scan_chains.rpt) <(awk '{print $$4}' $(BLANK_DIR)/reports/scan_chains.rpt) \
	    | awk '{d += $$2 - $$1} END {print d}'); flops=$$(grep -c . $(BLANK_PATCH)/used_flops.txt); \
	  test "$$grown" = "$$flops" || { echo "chains grew by $$grown flops, $$flops spare flops used"; exit 1; }; \
	  echo "chains grew by $$grown flops for $$flops used spare flops"

blank-layout-check: blank
	$(MAKE) layout-check $(BLANK_VARS)

blank-spare-check: blank
	$(MAKE) spare-check $(BLANK_VARS)

blank-topmetal2-check: blank
	$(MAKE) topmetal2-check $(BLANK_VARS)

blank-equivalence: blank $(BLANK_LAYOUT)/synth/$(DESIGN).v
	$(MAKE) equivalence EQUIV_BUILD=$(BLANK_DIR)/equivalence EQUIV_RTL="$(BLANK_RTL)" \
	    EQUIV_SYNTH=$(BLANK_LAYOUT)/synth/$(DESIGN).v EQUIV_FINAL=$(BLANK_FINAL).v EQUIV_STAGES=$(BLANK_LAYOUT)/synth/stages

# Mask change list: 1.4's GDS against 1.5's, layer by layer
blank-mask-diff: blank
	$(MAKE) mask-diff MASK_OLD_GDS=$(SPARE_FINAL).gds MASK_NEW_GDS=$(BLANK_FINAL).gds \
	    MASK_REPORT=$(BLANK_DIR)/reports/mask_changes.rpt

# The grade's own checks on the changed layout, then the spare check with
# the used spares, the clock check by group, TopMetal2, equivalence with
# the patched RTL and the mask change list
blank-own-checks: blank blank-floorplan-check $(BLANK_LAYOUT)/synth/$(DESIGN).v
	$(MAKE) own-checks $(BLANK_VARS)
	$(MAKE) blank-spare-check blank-clock-check blank-topmetal2-check blank-equivalence blank-mask-diff

# ----------------------------------------------------------------------------
# Clock check of the changed layout
# ----------------------------------------------------------------------------

BLANK_RC     := $(BLANK_DIR)/signoff_final/parasitics
BLANK_CLOCK   = mkdir -p $(BLANK_LOGS) && BUILD_DIR=$(BLANK_DIR) FLOW_VARIANT=grade_125 \
                CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF_DIR=$(BLANK_RC) CLOCK_SPARE_PREFIX=spare_ \
                CLOCK_USED_SPARES=$(BLANK_USED) $(LAYOUT) flow/clock_groups.tcl > $(BLANK_LOGS)/clock_groups_$(1)_$(2).log 2>&1 \
                || { tail -20 $(BLANK_LOGS)/clock_groups_$(1)_$(2).log; exit 1; }

blank-clock-check: blank
	$(MAKE) $(BLANK_RC)/slow_1p08V_125C.spef $(BLANK_VARS)
	rm -f $(BLANK_DIR)/reports/clock_sinks_*.tsv $(BLANK_DIR)/reports/clock_slews_*.tsv \
	    $(BLANK_DIR)/reports/clock_leads_*.tsv
	$(foreach mode,$(GRADE_CLOCK_MODES),$(foreach corner,$(GRADE_CLOCK_CORNERS),$(call BLANK_CLOCK,$(mode),$(corner)) &&)) true
	python3 scripts/check_clock_groups.py $(BLANK_DIR)/reports --targets flow/grade_125/clock_targets.tsv \
	    --modes $(GRADE_CLOCK_MODES) --corners $(GRADE_CLOCK_CORNERS) --report $(BLANK_DIR)/reports/clock_groups.rpt

# ----------------------------------------------------------------------------
# Slack through the changed nets, against 1.4
# ----------------------------------------------------------------------------

# Sign-off's timing of each layout, then one session a corner on its
# database and parasitics: setup at the slow corner and hold at the fast
BLANK_TIMING     := $(BLANK_SIGNOFF)/timing/report.json
BLANK_TIMING_1.4 := $(BLANK_SIGNOFF)/timing_1.4/report.json
BLANK_PATCH_TIMING = mkdir -p $(BLANK_LOGS) && PATCH_CORNER=$(2) PATCH_SIDE=$(3) PATCH_LIBS="$(GRADE_LIBS_$(2))" \
                     PATCH_ODB=$(dir $(1))layout/final.odb PATCH_SPEF=$(dir $(1))parasitics/$(2).spef \
                     PATCH_SDC=$(GRADE_SDC) PATCH_NETS=$(BLANK_DIR)/changed_nets.txt PATCH_OUT=$(4) \
                     openroad -no_splash -threads 1 -exit eco/blank/patch_timing.tcl > $(BLANK_LOGS)/$(notdir $(4)).log 2>&1 \
                     || { tail -20 $(BLANK_LOGS)/$(notdir $(4)).log; exit 1; }

$(BLANK_TIMING): $(BLANK_FINAL).def $(BLANK_DESIGN) $(BLANK_LAYOUT)/synth/$(DESIGN).v
	signoff run $(BLANK_CONFIG) --only timing --out $(@D); test $$? -le 1

$(BLANK_TIMING_1.4): $(SPARE_FINAL).def $(GRADE_DESIGN)
	signoff run $(SPARE_CONFIG) --only timing --out $(@D); test $$? -le 1

.PHONY: blank-timing
blank-timing: $(BLANK_TIMING) $(BLANK_TIMING_1.4) eco/blank/patch_timing.tcl
	$(call BLANK_PATCH_TIMING,$(BLANK_TIMING),slow_1p08V_125C,max,$(BLANK_DIR)/reports/patch_setup.tsv)
	$(call BLANK_PATCH_TIMING,$(BLANK_TIMING),fast_1p32V_m40C,min,$(BLANK_DIR)/reports/patch_hold.tsv)
	$(call BLANK_PATCH_TIMING,$(BLANK_TIMING_1.4),slow_1p08V_125C,max,$(BLANK_DIR)/reports/patch_setup_1.4.tsv)
	$(call BLANK_PATCH_TIMING,$(BLANK_TIMING_1.4),fast_1p32V_m40C,min,$(BLANK_DIR)/reports/patch_hold_1.4.tsv)
	python3 eco/blank/patch_slack.py $(BLANK_DIR)/reports --out $(BLANK_DIR)/reports/patch_slack.rpt

# ----------------------------------------------------------------------------
# Global route afresh around the change
# ----------------------------------------------------------------------------

# Both final placements routed globally afresh, wires removed, by the flow's
# router; each database is read from its final DEF, since 1.5's stage
# database is, and the overflow is given in all and in the window of the
# routing session
.PHONY: blank-congestion
blank-congestion: blank eco/blank/read_start.tcl eco/blank/congestion_window.py
	$(call blank_logged,read_start,BUILD_DIR=$(BLANK_DIR)/congestion FLOW_VARIANT=grade_125 \
	    BLANK_START_DEF=$(SPARE_FINAL).def $(LAYOUT) eco/blank/read_start.tcl)
	$(call blank_logged,congestion_1.4,BUILD_DIR=$(BLANK_DIR)/congestion FLOW_VARIANT=grade_125 CONGESTION_STAGE=start \
	    $(LAYOUT) flow/spare/congestion.tcl)
	$(call blank_logged,congestion,$(BLANK_STAGE) CONGESTION_STAGE=blank $(LAYOUT) flow/spare/congestion.tcl)
	python3 eco/blank/congestion_window.py 1.4=$(BLANK_DIR)/congestion/reports/start_fresh_congestion.rpt \
	    1.5=$(BLANK_DIR)/reports/blank_fresh_congestion.rpt \
	    --window $$(cat $(BLANK_DIR)/route_window.txt) \
	    | tee $(BLANK_DIR)/reports/blank_congestion.rpt

# ----------------------------------------------------------------------------
# What CI runs of revision 1.5
# ----------------------------------------------------------------------------

# The bench at 8.0 ns on the patched sources, leaving coverage and mutants
# to blank-bench as the grade's CI does; the metal-only stage with its
# layout, spare, chain and equivalence checks, and the mask change list
# with its self test
.PHONY: blank-bench-ci blank-layout-ci
blank-bench-ci: $(BLANK_DESIGN)
	signoff run $(BLANK_CONFIG) --only lock,design,bench -j 4 --out $(BLANK_SIGNOFF)/bench

blank-layout-ci: blank-layout-check blank-spare-check blank-floorplan-check blank-mask-diff blank-equivalence
	$(MAKE) mask-diff-selftest MASK_SELFTEST_GDS=$(SPARE_FINAL).gds

blank-ci: blank-bench-ci blank-layout-ci

# ----------------------------------------------------------------------------
# Sign-off and views
# ----------------------------------------------------------------------------

blank-signoff: blank $(BLANK_DESIGN) $(BLANK_LAYOUT)/synth/$(DESIGN).v
	signoff run $(BLANK_CONFIG) --out $(BLANK_SIGNOFF)/full
	$(MAKE) blank-own-checks

blank-signoff-record: blank $(BLANK_DESIGN) $(BLANK_LAYOUT)/synth/$(DESIGN).v
	signoff run $(BLANK_CONFIG) --record --out $(BLANK_SIGNOFF)/full
	$(MAKE) blank-own-checks

# The views with the spare map, whose used spares are marked, read back
# against the hand-off netlist, and the mask change list
blank-views: blank blank-mask-diff
	$(MAKE) views views-check spare-check $(BLANK_VARS)
	cp $(BLANK_DIR)/reports/spare_map.tsv $(BLANK_DIR)/views/$(DESIGN)_spare_map.tsv
	cp $(BLANK_DIR)/reports/mask_changes.rpt $(BLANK_DIR)/views/$(DESIGN)_mask_changes.rpt
	python3 scripts/check_spare_map.py $(BLANK_DIR)/views/$(DESIGN)_spare_map.tsv --netlist $(BLANK_DIR)/views/$(DESIGN).v \
	    --report $(BLANK_DIR)/reports/spare_map_readback.rpt

endif
