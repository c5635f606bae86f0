# ============================================================================
# flow.mk
# Layout stages of darling_oxi, from synthesis to GDS
# ============================================================================

include tools/tools.mk

DESIGN       := darling_oxi
BUILD_DIR    ?= build/$(DESIGN)
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES    := $(wildcard constraints/$(DESIGN)_*.sdc)

# A derivative layout names its settings folder under flow/ (see
# flow/settings.tcl); the release layout names none
FLOW_VARIANT ?=
VARIANT_FILES = $(if $(FLOW_VARIANT),$(wildcard flow/$(FLOW_VARIANT)/*.tcl flow/$(FLOW_VARIANT)/*.tsv))
FLOW_COMMON  := flow/settings.tcl flow/common.tcl $(SDC_FILES) $(VARIANT_FILES)
LOGS         := $(BUILD_DIR)/logs

# A speed grade synthesizes against its own functional constraints
SYNTH_SDC    ?=

# A layout with spare flops names their prefix, and the clock reports
# leave them out but for those that a change has put to use
CLOCK_SPARE_PREFIX ?=
CLOCK_USED_SPARES  ?=

export BUILD_DIR
export FLOW_VARIANT
export SYNTH_SDC
export CLOCK_SPARE_PREFIX
export CLOCK_USED_SPARES
export FLOW_THREADS = $(TOOL_THREADS)

# Runs a command into a log, and shows the log's end if it fails
logged = mkdir -p $(LOGS) && ( $(2) ) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD_DIR)/synth/$(DESIGN).v: $(RTL_FILES) $(SDC_FILES) tools/darling_oxi_synth.tcl
	$(call logged,synth,$(SYNTHESIS) $(BUILD_DIR)/synth $(RTL_FILES))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth/$(DESIGN).v flow/floorplan.tcl $(FLOW_COMMON)
	$(call logged,floorplan,$(LAYOUT) flow/floorplan.tcl)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/floorplan.odb flow/place.tcl flow/capture_place.tcl flow/unit_fence.tcl flow/mbist_place.tcl \
                         flow/spare_pockets.tcl \
                         $(FLOW_COMMON)
	$(call logged,place,$(LAYOUT) flow/place.tcl)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/cts.tcl flow/clock_plan.tcl $(FLOW_COMMON)
	$(call logged,cts,$(LAYOUT) flow/cts.tcl)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb flow/route.tcl $(FLOW_COMMON)
	$(call logged,route,$(LAYOUT) flow/route.tcl)

FINAL        := $(BUILD_DIR)/final/$(DESIGN)

# Sign-off's parasitics of the routed layout drive the hold repair
ROUTED       := $(BUILD_DIR)/routed/$(DESIGN)
ROUTED_RC    := $(BUILD_DIR)/signoff_routed

$(ROUTED).def: $(BUILD_DIR)/route.odb flow/finish.tcl $(FLOW_COMMON)
	$(call logged,finish_routed,FINISH_STAGE=route FINISH_DIR=routed $(LAYOUT) flow/finish.tcl)

$(ROUTED_RC)/parasitics/slow_1p08V_125C.spef: $(ROUTED).def
	$(call logged,parasitics_routed,signoff run $(PARASITICS_CONFIG) --only parasitics -D layout=routed $(PARASITICS_VARS) --out $(ROUTED_RC))

# A derivative whose settings aim the clock leaves at a spread names the
# plan of leaf sizes in CLOCK_BALANCE; the release layout names none
CLOCK_BALANCE ?=

$(BUILD_DIR)/clock_balance.tcl: $(ROUTED_RC)/parasitics/slow_1p08V_125C.spef flow/clock_balance.tcl $(FLOW_COMMON)
	$(call logged,clock_balance,CLOCK_SPEF_DIR=$(ROUTED_RC)/parasitics $(LAYOUT) flow/clock_balance.tcl)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(ROUTED_RC)/parasitics/slow_1p08V_125C.spef flow/eco.tcl $(FLOW_COMMON) $(CLOCK_BALANCE)
	$(call logged,eco,ECO_SPEF_DIR=$(ROUTED_RC)/parasitics ECO_CLOCK_BALANCE=$(CLOCK_BALANCE) $(LAYOUT) flow/eco.tcl)

# The stage that the final layout is finished from; an ECO's build names
# its own
FINAL_STAGE  ?= eco

$(FINAL).def: $(BUILD_DIR)/$(FINAL_STAGE).odb flow/finish.tcl $(FLOW_COMMON)
	$(call logged,finish,FINISH_STAGE=$(FINAL_STAGE) FINISH_DIR=final $(LAYOUT) flow/finish.tcl)

# Sign-off's parasitics of the final layout, one file a corner, for the
# reports and the hand-off views
FINAL_RC     := $(BUILD_DIR)/signoff_final
FINAL_SPEF   := $(FINAL_RC)/parasitics/slow_1p08V_125C.spef

PARASITICS_CONFIG ?= signoff/$(DESIGN).toml

# A configuration whose build folder is a variable of its own reads the
# layout of the build at hand, such as a trial's
PARASITICS_BUILD_VAR ?=
PARASITICS_VARS   = $(if $(PARASITICS_BUILD_VAR),-D $(PARASITICS_BUILD_VAR)=$(BUILD_DIR))

$(FINAL_SPEF): $(FINAL).def
	$(call logged,parasitics_final,signoff run $(PARASITICS_CONFIG) --only parasitics -D layout=final $(PARASITICS_VARS) --out $(FINAL_RC))

$(FINAL).gds: $(FINAL).def flow/merge_gds.py
	$(call logged,merge_gds,klayout -b -r flow/merge_gds.py -rd def_file=$(FINAL).def -rd gds=$@)

.PHONY: synth floorplan place cts route eco finish
synth:     $(BUILD_DIR)/synth/$(DESIGN).v
floorplan: $(BUILD_DIR)/floorplan.odb
place:     $(BUILD_DIR)/place.odb
cts:       $(BUILD_DIR)/cts.odb
route:     $(BUILD_DIR)/route.odb
eco:       $(BUILD_DIR)/eco.odb
finish:    $(FINAL).gds

# ----------------------------------------------------------------------------
# Reports of the placed design
# ----------------------------------------------------------------------------

.PHONY: place-reports place-picture
place-reports: $(BUILD_DIR)/place.odb flow/report.tcl
	$(call logged,place_reports,REPORT_STAGE=place $(LAYOUT) flow/report.tcl)

# The same reports on the final layout, with its extracted parasitics, and
# the routed window to lane networks of the final database
.PHONY: final-reports
final-reports: $(FINAL_SPEF) flow/report.tcl flow/window_nets.tcl flow/window_report.tcl
	$(call logged,final_reports,REPORT_STAGE=$(FINAL_STAGE) REPORT_SPEF_DIR=$(FINAL_RC)/parasitics $(LAYOUT) flow/report.tcl)
	$(call logged,final_window,REPORT_SPEF_DIR=$(FINAL_RC)/parasitics $(LAYOUT) flow/window_report.tcl)

# Clock tree latency of the final layout, one session a corner
.PHONY: clock-reports
clock-reports: $(FINAL_SPEF) flow/clock_report.tcl
	$(call logged,clock_slow,CLOCK_CORNER=slow CLOCK_SPEF_DIR=$(FINAL_RC)/parasitics $(LAYOUT) flow/clock_report.tcl)
	$(call logged,clock_fast,CLOCK_CORNER=fast CLOCK_SPEF_DIR=$(FINAL_RC)/parasitics $(LAYOUT) flow/clock_report.tcl)

place-picture: $(BUILD_DIR)/place.odb flow/picture.tcl
	$(call logged,place_picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/place.def PICTURE_PNG=$(BUILD_DIR)/reports/place.png openroad -exit flow/picture.tcl)

# Layout picture of the final DEF, kept small for the README
PICTURE_OUT  ?= runs/darling_oxi.png

.PHONY: picture
picture: $(FINAL).def flow/picture.tcl
	$(call logged,picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL).def PICTURE_PNG=$(BUILD_DIR)/reports/final.png openroad -exit flow/picture.tcl)
	convert $(BUILD_DIR)/reports/final.png -resize 600x -colors 64 $(PICTURE_OUT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS        := $(BUILD_DIR)/views

$(VIEWS)/$(DESIGN)_slow.lib: $(FINAL_SPEF) flow/views.tcl
	$(call logged,views_slow,VIEW_CORNER=slow VIEW_SPEF_DIR=$(FINAL_RC)/parasitics $(LAYOUT) flow/views.tcl)

$(VIEWS)/$(DESIGN)_fast.lib: $(FINAL_SPEF) flow/views.tcl
	$(call logged,views_fast,VIEW_CORNER=fast VIEW_SPEF_DIR=$(FINAL_RC)/parasitics $(LAYOUT) flow/views.tcl)

# Constraints of each mode as the timer holds them on the final layout, so
# that the chip team needs none of sign-off's procedures
HANDOFF      := $(BUILD_DIR)/handoff
VIEW_MODES   := func shift
VIEW_CORNERS := slow fast

# A layout may write the SDC of each mode once a corner, each in a session
# with that corner alone, as sign-off reads its constraints. With both
# corners loaded, every port budget counts from one register for both, and
# that register can lie further from one corner's mean arrival than the
# read-back allows. By default each mode has one SDC.
VIEW_SDC_BY_CORNER ?= 0
VIEW_BY_CORNER = $(filter 1,$(VIEW_SDC_BY_CORNER))
VIEW_SDC     := $(foreach mode,$(VIEW_MODES),$(if $(VIEW_BY_CORNER),$(foreach corner,$(VIEW_CORNERS), \
                $(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc),$(VIEWS)/$(DESIGN)_$(mode).sdc))

# The source constraints of each mode, whose exception reasons the hand-off
# SDC keeps; a speed grade names its own functional ones
VIEW_SOURCE_func  ?= constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_common.sdc
VIEW_SOURCE_shift ?= constraints/$(DESIGN)_shift.sdc constraints/$(DESIGN)_common.sdc

# Mode and corner of a hand-off SDC from its name's stem (func or func_fast)
view_mode    = $(word 1,$(subst _, ,$*))
view_corner  = $(word 2,$(subst _, ,$*))

$(VIEW_SDC): $(VIEWS)/$(DESIGN)_%.sdc: $(FINAL_SPEF) flow/views_sdc.tcl scripts/handoff_sdc.py $(SDC_FILES)
	$(call logged,views_sdc_$*,VIEW_MODE=$(view_mode)$(if $(view_corner), VIEW_CORNER=$(view_corner)) VIEW_WORK_DIR=$(HANDOFF) VIEW_SPEF_DIR=$(FINAL_RC)/parasitics $(LAYOUT) flow/views_sdc.tcl)
	python3 scripts/handoff_sdc.py $(HANDOFF)/$(DESIGN)_$*.sdc --arrival $(HANDOFF)/$(DESIGN)_$*.arrival \
	    --source $(VIEW_SOURCE_$(view_mode)) --mode $(view_mode)$(if $(view_corner), --corner $(view_corner)) --out $@

# GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC. The
# source constraints need sign-off's procedures, so copies of them and the
# router's own SPEF left by older builds are removed from the folder.
.PHONY: views
views: $(FINAL).gds $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib $(VIEW_SDC)
	cp $(FINAL).gds $(FINAL).v $(VIEWS)/
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    cp $(FINAL_RC)/parasitics/$$corner.spef $(VIEWS)/$(DESIGN)_$$corner.spef; \
	done
	rm -f $(VIEWS)/$(DESIGN)_common.sdc $(VIEWS)/$(DESIGN).spef
	$(if $(VIEW_BY_CORNER),rm -f $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc))

# ----------------------------------------------------------------------------
# Hand-off views read back
# ----------------------------------------------------------------------------

SIGNOFF_REPORT ?= build/signoff/full/report.json

# The hand-off netlist, SDC and SPEF timed afresh, one session a mode and
# corner, against sign-off's figures; then the LEF and Liberty read back
# against the floorplan and the port budgets
.PHONY: views-check
views-check: views
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    $(call logged,views_check_$${mode}_$$corner,VIEW_MODE=$$mode VIEW_CORNER=$$corner$(if $(VIEW_BY_CORNER), VIEW_SDC_BY_CORNER=1) VIEW_DIR=$(VIEWS) $(TIMER) flow/views_check.tcl) || exit 1; \
	done; done
	python3 scripts/check_views_timing.py $(LOGS) --views $(VIEWS) --signoff $(SIGNOFF_REPORT) \
	    $(if $(VIEW_BY_CORNER),--by-corner )--report $(BUILD_DIR)/reports/views_timing.rpt
	python3 scripts/check_views.py $(VIEWS) --signoff $(SIGNOFF_REPORT) \
	    $(if $(VIEW_BY_CORNER),--by-corner )--report $(BUILD_DIR)/reports/views_readback.rpt
