# ============================================================================
# spare.mk
# Spare groups on the 125 MHz grade's routed layout (revision 1.4)
# ============================================================================

SPARE_DIR      := build/spare
SPARE_CONFIG   := signoff/$(DESIGN)_spare.toml
SPARE_SIGNOFF  := $(SIGNOFF_OUT)/spare
SPARE_PLAN     := $(SPARE_DIR)/plan
SPARE_FINAL    := $(SPARE_DIR)/final/$(DESIGN)
SPARE_LOGS     := $(SPARE_DIR)/logs
SPARE_BAR      := 200
SPARE_AREA_SHARE := 0.02

# The flow's report, check and view targets, pointed at the spare build.
# Its settings are the grade's; its synthesized netlist is the grade's.
SPARE_VARS      = BUILD_DIR=$(SPARE_DIR) FLOW_VARIANT=grade_125 RTL_FILES="$(MOTION_RTL)" \
                  SDC_FILES="$(GRADE_SDC_FILES)" \
                  VARIANT_FILES="$(wildcard flow/grade_125/*.tcl) $(wildcard flow/compact/*.tcl flow/compact/*.tsv)" \
                  CONFIG=$(SPARE_CONFIG) PARASITICS_CONFIG=$(SPARE_CONFIG) PARASITICS_BUILD_VAR=build \
                  FINAL_STAGE=spare LAYOUT_MARKERS=spare_drc.rpt SIGNOFF_OUT=$(SPARE_SIGNOFF) \
                  RESET_SYNTH=$(GRADE_LAYOUT)/synth/$(DESIGN).v SCAN_ARGS="--spare-prefix spare_" CLOCK_SPARE_PREFIX=spare_ \
                  VIEW_SOURCE_func="constraints/grade_125/$(DESIGN)_func.sdc constraints/grade_125/$(DESIGN)_common.sdc" \
                  SIGNOFF_REPORT=$(SPARE_SIGNOFF)/full/report.json \
                  SPARE_FINAL_DEF=$(SPARE_FINAL).def SPARE_REPORT=$(SPARE_DIR)/reports/spares.rpt \
                  SPARE_MAP=$(SPARE_DIR)/reports/spare_map.tsv

# ----------------------------------------------------------------------------
# Spare stage with open outputs (revision 1.6), for any layout of the grade
# ----------------------------------------------------------------------------

# Under $(eval), $(call spare_open_stage,TARGET,OUT,DB,DEF,PLAN) defines the
# target TARGET, which puts the spares into the routed database DB, whose
# final DEF is DEF, with the plan in folder PLAN, and makes OUT/spare.odb,
# OUT/final/$(DESIGN).def and .gds and the spare check OUT/reports/spares.rpt.
# The stage fails when the access test finds a spare output shut in, and the
# check when a register lies beyond the bar of a group with open outputs.
spare_run = mkdir -p $(1)/logs && ( $(3) ) > $(1)/logs/$(2).log 2>&1 || { tail -40 $(1)/logs/$(2).log; exit 1; }

define spare_open_stage
$(5)/metal2.tsv: $(3) flow/spare/metal2.tcl
	mkdir -p $(5)
	$$(call spare_run,$(2),metal2,BUILD_DIR=$(2) FLOW_VARIANT=grade_125 SPARE_START_DB=$(3) SPARE_METAL2=$$@ \
	    $$(LAYOUT) flow/spare/metal2.tcl)

$(5)/spare_plan.tsv: $(4) $(5)/metal2.tsv scripts/spare_plan.py scripts/check_floorplan.py \
                     flow/spare/mix.tsv flow/spare/focus.tsv
	mkdir -p $(2)/reports
	$$(call spare_run,$(2),plan,python3 scripts/spare_plan.py $(4) --mix flow/spare/mix.tsv --focus flow/spare/focus.tsv \
	    --bar $$(SPARE_BAR) --area-share $$(SPARE_AREA_SHARE) --metal2 $(5)/metal2.tsv --out $(5) \
	    --report $(2)/reports/spare_plan.rpt)

$(2)/spare.odb: $(5)/spare_plan.tsv $(3) flow/spare/spare.tcl flow/common.tcl flow/settings.tcl flow/grade_125/settings.tcl
	$$(call spare_run,$(2),spare,BUILD_DIR=$(2) FLOW_VARIANT=grade_125 SPARE_START_DB=$(3) SPARE_PLAN_DIR=$(5) \
	    SPARE_LANDINGS=$(5)/spare_landings.tsv $$(LAYOUT) flow/spare/spare.tcl)

# The table is moved into place only once every output is open, so that a
# failed stage is run again
$(2)/reports/spare_access.tsv: $(2)/spare.odb flow/spare/access.tcl eco/blank/spare_access.tcl
	$$(call spare_run,$(2),access,BUILD_DIR=$(2) FLOW_VARIANT=grade_125 SPARE_ACCESS_DB=$(2)/spare.odb \
	    SPARE_ACCESS=$$@.part $$(LAYOUT) flow/spare/access.tcl)
	mv $$@.part $$@

$(2)/final/$(DESIGN).def: $(2)/reports/spare_access.tsv flow/finish.tcl
	$$(call spare_run,$(2),finish,BUILD_DIR=$(2) FLOW_VARIANT=grade_125 FINISH_STAGE=spare FINISH_DIR=final \
	    $$(LAYOUT) flow/finish.tcl)

$(2)/final/$(DESIGN).gds: $(2)/final/$(DESIGN).def flow/merge_gds.py
	$$(call spare_run,$(2),merge_gds,klayout -b -r flow/merge_gds.py -rd def_file=$(2)/final/$(DESIGN).def -rd gds=$$@)

$(2)/reports/spares.rpt: $(2)/final/$(DESIGN).def $(2)/reports/spare_access.tsv scripts/check_spares.py flow/spare/mix.tsv
	$$(call spare_run,$(2),spare_check,python3 scripts/check_spares.py $(2)/final/$(DESIGN).def --mix flow/spare/mix.tsv \
	    --bar $$(SPARE_BAR) --area-share $$(SPARE_AREA_SHARE) --variant grade_125 --access $(2)/reports/spare_access.tsv \
	    --open-outputs --map $(2)/reports/spare_map.tsv --report $$@.part)
	mv $$@.part $$@

.PHONY: $(1)
$(1): $(2)/final/$(DESIGN).gds $(2)/reports/spares.rpt
endef

ifeq ($(BUILD_DIR),$(START_DIR))

# The stage with open outputs on release 1.3's layout
SPARE_OPEN_DIR ?= build/spare_open
SPARE_OPEN_DB  ?= $(GRADE_LAYOUT)/eco.odb
SPARE_OPEN_DEF ?= $(GRADE_FINAL).def
$(eval $(call spare_open_stage,spare-open,$(SPARE_OPEN_DIR),$(SPARE_OPEN_DB),$(SPARE_OPEN_DEF),$(SPARE_OPEN_DIR)/plan))

spare_logged = mkdir -p $(SPARE_LOGS) && ( $(2) ) > $(SPARE_LOGS)/$(1).log 2>&1 || { tail -40 $(SPARE_LOGS)/$(1).log; exit 1; }

.PHONY: spare-plan spare spare-picture spare-layout-check spare-equivalence spare-ci \
        spare-signoff spare-signoff-record spare-own-checks spare-floorplan-check spare-clock-check spare-views

# ----------------------------------------------------------------------------
# Plan, stage and finish
# ----------------------------------------------------------------------------

# The grade's build, which a clean checkout makes first; its final DEF is
# remade only when the grade's own stages change it
$(GRADE_FINAL).def: grade ;

# Free sites and groups, from release 1.3's final DEF
$(SPARE_PLAN)/spare_plan.tsv: $(GRADE_FINAL).def scripts/spare_plan.py scripts/check_floorplan.py \
                              flow/spare/mix.tsv flow/spare/focus.tsv
	mkdir -p $(SPARE_DIR)/reports
	python3 scripts/spare_plan.py $(GRADE_FINAL).def --mix flow/spare/mix.tsv --focus flow/spare/focus.tsv \
	    --bar $(SPARE_BAR) --area-share $(SPARE_AREA_SHARE) --out $(SPARE_PLAN) --report $(SPARE_DIR)/reports/spare_plan.rpt

spare-plan: $(SPARE_PLAN)/spare_plan.tsv

# The grade's routed and repaired database, which its final DEF is written
# from, takes the spares
$(SPARE_DIR)/spare.odb: $(SPARE_PLAN)/spare_plan.tsv flow/spare/spare.tcl flow/common.tcl flow/settings.tcl \
                        flow/grade_125/settings.tcl
	$(call spare_logged,spare,BUILD_DIR=$(SPARE_DIR) FLOW_VARIANT=grade_125 SPARE_START_DB=$(GRADE_LAYOUT)/eco.odb \
	    SPARE_PLAN_DIR=$(SPARE_PLAN) $(LAYOUT) flow/spare/spare.tcl)

$(SPARE_FINAL).def: $(SPARE_DIR)/spare.odb flow/finish.tcl
	$(call spare_logged,finish,BUILD_DIR=$(SPARE_DIR) FLOW_VARIANT=grade_125 FINISH_STAGE=spare FINISH_DIR=final \
	    $(LAYOUT) flow/finish.tcl)

# The outline and the scan chains are the grade's, so the target report
# and the scan shift read the grade's floorplan and chain reports
$(SPARE_FINAL).gds: $(SPARE_FINAL).def flow/merge_gds.py
	$(call spare_logged,merge_gds,klayout -b -r flow/merge_gds.py -rd def_file=$(SPARE_FINAL).def -rd gds=$@)
	cp $(GRADE_LAYOUT)/reports/outline.rpt $(GRADE_LAYOUT)/reports/scan_chains.rpt $(SPARE_DIR)/reports/

spare: $(SPARE_FINAL).gds

# Layout picture with a ring on each group, from the spare map
spare-picture: spare-map flow/picture.tcl scripts/spare_picture.py
	$(call spare_logged,picture,QT_QPA_PLATFORM=offscreen FLOW_VARIANT=grade_125 BUILD_DIR=$(SPARE_DIR) \
	    PICTURE_DEF=$(SPARE_FINAL).def PICTURE_PNG=$(SPARE_DIR)/reports/final.png PICTURE_AREA="0 0 3072 2048" \
	    openroad -exit flow/picture.tcl)
	python3 scripts/spare_picture.py $(SPARE_DIR)/reports/final.png --map $(SPARE_DIR)/reports/spare_map.tsv \
	    --die 3072 2048 --out runs/darling_oxi_spare.png

.PHONY: spare-map
spare-map: spare
	$(MAKE) spare-check $(SPARE_VARS)

# ----------------------------------------------------------------------------
# Checks of the spare layout
# ----------------------------------------------------------------------------

spare-layout-check: spare
	$(MAKE) layout-check spare-check $(SPARE_VARS)

# Scan chains with the spare flops left out of them, and the region
# densities of the final rows
spare-floorplan-check: spare
	python3 scripts/check_floorplan.py $(SPARE_FINAL).def --variant grade_125 --spare-prefix spare_ --final \
	    --report $(SPARE_DIR)/reports/final_regions.rpt

spare-equivalence: spare
	$(MAKE) equivalence EQUIV_BUILD=$(SPARE_DIR)/equivalence EQUIV_RTL="$(MOTION_RTL)" \
	    EQUIV_SYNTH=$(GRADE_LAYOUT)/synth/$(DESIGN).v EQUIV_FINAL=$(SPARE_FINAL).v EQUIV_STAGES=$(GRADE_LAYOUT)/synth/stages

# What CI runs of the spare layout
spare-ci: spare-layout-check spare-floorplan-check spare-check-selftest-ci

.PHONY: spare-check-selftest-ci
spare-check-selftest-ci: spare
	$(MAKE) spare-check-selftest SPARE_FINAL_DEF=$(SPARE_FINAL).def

# Both layouts routed globally afresh from their placement, wires removed,
# by the flow's router with its layers and adjustments
.PHONY: spare-congestion
spare-congestion: spare
	$(call spare_logged,congestion_1.3,BUILD_DIR=$(GRADE_LAYOUT) FLOW_VARIANT=grade_125 CONGESTION_STAGE=eco \
	    $(LAYOUT) flow/spare/congestion.tcl)
	$(call spare_logged,congestion,BUILD_DIR=$(SPARE_DIR) FLOW_VARIANT=grade_125 CONGESTION_STAGE=spare \
	    $(LAYOUT) flow/spare/congestion.tcl)
	grep -h 'gcell edges' $(SPARE_LOGS)/congestion_1.3.log $(SPARE_LOGS)/congestion.log

# ----------------------------------------------------------------------------
# Sign-off and views
# ----------------------------------------------------------------------------

spare-signoff: grade spare $(GRADE_DESIGN)
	signoff run $(SPARE_CONFIG) --out $(SPARE_SIGNOFF)/full
	$(MAKE) spare-own-checks

spare-signoff-record: grade spare $(GRADE_DESIGN)
	signoff run $(SPARE_CONFIG) --record --out $(SPARE_SIGNOFF)/full
	$(MAKE) spare-own-checks

# The grade's own checks on the spare layout, then the spare check
spare-own-checks: spare spare-floorplan-check
	$(MAKE) own-checks spare-check $(SPARE_VARS)
	$(MAKE) spare-clock-check spare-topmetal2-check spare-equivalence

.PHONY: spare-topmetal2-check
spare-topmetal2-check: spare
	$(MAKE) topmetal2-check $(SPARE_VARS)

# The views with the spare map, which is read back against the hand-off
# netlist
spare-views: spare
	$(MAKE) views views-check spare-check $(SPARE_VARS)
	cp $(SPARE_DIR)/reports/spare_map.tsv $(SPARE_DIR)/views/$(DESIGN)_spare_map.tsv
	python3 scripts/check_spare_map.py $(SPARE_DIR)/views/$(DESIGN)_spare_map.tsv --netlist $(SPARE_DIR)/views/$(DESIGN).v \
	    --report $(SPARE_DIR)/reports/spare_map_readback.rpt

# ----------------------------------------------------------------------------
# Clock check of the spare layout
# ----------------------------------------------------------------------------

SPARE_RC     := $(SPARE_DIR)/signoff_final/parasitics
SPARE_CLOCK   = mkdir -p $(SPARE_LOGS) && BUILD_DIR=$(SPARE_DIR) FLOW_VARIANT=grade_125 \
                CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF_DIR=$(SPARE_RC) CLOCK_SPARE_PREFIX=spare_ \
                $(LAYOUT) flow/clock_groups.tcl > $(SPARE_LOGS)/clock_groups_$(1)_$(2).log 2>&1 \
                || { tail -20 $(SPARE_LOGS)/clock_groups_$(1)_$(2).log; exit 1; }

spare-clock-check: spare
	$(MAKE) $(SPARE_RC)/slow_1p08V_125C.spef $(SPARE_VARS)
	rm -f $(SPARE_DIR)/reports/clock_sinks_*.tsv $(SPARE_DIR)/reports/clock_slews_*.tsv \
	    $(SPARE_DIR)/reports/clock_leads_*.tsv
	$(foreach mode,$(GRADE_CLOCK_MODES),$(foreach corner,$(GRADE_CLOCK_CORNERS),$(call SPARE_CLOCK,$(mode),$(corner)) &&)) true
	python3 scripts/check_clock_groups.py $(SPARE_DIR)/reports --targets flow/grade_125/clock_targets.tsv \
	    --modes $(GRADE_CLOCK_MODES) --corners $(GRADE_CLOCK_CORNERS) --report $(SPARE_DIR)/reports/clock_groups.rpt

endif
