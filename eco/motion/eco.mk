# ============================================================================
# eco.mk
# MOTION change of revision 1.1, as an ECO on the 1.0 layout
# ============================================================================

MOTION_DIR     := build/eco_motion
START_DIR      := build/$(DESIGN)
START_FINAL    := $(START_DIR)/final/$(DESIGN)
START_RC       := $(START_DIR)/signoff_final
MOTION_SRC     := $(MOTION_DIR)/src
MOTION_PATCH   := eco/motion/motion.patch
MOTION_CONFIG  := signoff/$(DESIGN)_motion.toml
MOTION_FINAL   := $(MOTION_DIR)/final/$(DESIGN)
MOTION_LOGS    := $(MOTION_DIR)/logs
MOTION_RTL      = $(addprefix $(MOTION_SRC)/,$(RTL_FILES))
MOTION_SIGNOFF := $(SIGNOFF_OUT)/motion
MOTION_RC      := $(MOTION_DIR)/signoff_final
SLOW_LIBERTY   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The flow's report, check and view targets, pointed at the ECO's build
MOTION_VARS     = BUILD_DIR=$(MOTION_DIR) RTL_FILES="$(MOTION_RTL)" CONFIG=$(MOTION_CONFIG) \
                  PARASITICS_CONFIG=$(MOTION_CONFIG) FINAL_STAGE=eco_motion_hold LAYOUT_MARKERS=eco_motion_hold_drc.rpt \
                  SIGNOFF_REPORT=$(MOTION_SIGNOFF)/full/report.json

# The flow's own targets run again on the ECO's build through MOTION_VARS,
# and this file's rules then stay out of the way
ifeq ($(BUILD_DIR),$(START_DIR))

motion_logged = mkdir -p $(MOTION_LOGS) && ( $(2) ) > $(MOTION_LOGS)/$(1).log 2>&1 || { tail -40 $(MOTION_LOGS)/$(1).log; exit 1; }

.PHONY: eco-motion-src eco-motion-synth eco-motion eco-motion-bench eco-motion-bench-long \
        eco-motion-equivalence eco-motion-layout-check eco-motion-ci eco-motion-signoff eco-motion-signoff-record \
        eco-motion-own-checks eco-motion-views

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of the 1.0 sources with the patch applied and its cases generated
$(MOTION_SRC)/design.json: $(MOTION_PATCH) eco/motion/relocate_design.py design.json $(RTL_FILES) \
                           $(TB_SOURCES) model/oxi_model.py tests/gen_cases.py
	rm -rf $(MOTION_SRC)
	mkdir -p $(MOTION_SRC)
	cp -r rtl tb model tests doc design.json $(MOTION_SRC)/
	rm -rf $(MOTION_SRC)/tests/cases
	patch -s -d $(MOTION_SRC) -p1 < $(MOTION_PATCH)
	$(call motion_logged,cases,cd $(MOTION_SRC) && python3 tests/gen_cases.py --long)
	python3 eco/motion/relocate_design.py $(MOTION_SRC)

eco-motion-src: $(MOTION_SRC)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(MOTION_DIR)/synth/$(DESIGN).v: BUILD_DIR := $(MOTION_DIR)
$(MOTION_DIR)/synth/$(DESIGN).v: $(MOTION_SRC)/design.json tools/darling_oxi_synth.tcl $(SDC_FILES)
	$(call motion_logged,synth,$(SYNTHESIS) $(MOTION_DIR)/synth $(MOTION_RTL))

eco-motion-synth: $(MOTION_DIR)/synth/$(DESIGN).v

# ----------------------------------------------------------------------------
# ECO on the 1.0 final database
# ----------------------------------------------------------------------------

$(MOTION_DIR)/patch.tcl: $(START_FINAL).def $(MOTION_DIR)/synth/$(DESIGN).v eco/motion/derive_patch.py
	mkdir -p $(MOTION_DIR)/reports
	python3 eco/motion/derive_patch.py --start $(START_FINAL).v --synth $(MOTION_DIR)/synth/$(DESIGN).v \
	    --liberty $(SLOW_LIBERTY) --tcl $@ --report $(MOTION_DIR)/reports/scan_chains.rpt

$(MOTION_DIR)/eco_motion.odb: $(MOTION_DIR)/patch.tcl $(START_RC)/parasitics/slow_1p08V_125C.spef eco/motion/eco_motion.tcl $(FLOW_COMMON)
	$(call motion_logged,eco_motion,BUILD_DIR=$(MOTION_DIR) ECO_START_DB=$(START_FINAL).odb ECO_PATCH=$(MOTION_DIR)/patch.tcl \
	    ECO_SPEF_DIR=$(START_RC)/parasitics $(LAYOUT) eco/motion/eco_motion.tcl)

# Sign-off's parasitics of the routed change drive a second, hold-only pass
MOTION_ROUTED := $(MOTION_DIR)/motion_routed/$(DESIGN)
MOTION_ROUTED_RC := $(MOTION_DIR)/signoff_routed

$(MOTION_ROUTED).def: $(MOTION_DIR)/eco_motion.odb flow/finish.tcl $(FLOW_COMMON)
	$(call motion_logged,finish_routed,BUILD_DIR=$(MOTION_DIR) FINISH_STAGE=eco_motion FINISH_DIR=motion_routed $(LAYOUT) flow/finish.tcl)

$(MOTION_ROUTED_RC)/parasitics/slow_1p08V_125C.spef: $(MOTION_ROUTED).def
	$(call motion_logged,parasitics_routed,signoff run $(MOTION_CONFIG) --only parasitics -D layout=motion_routed --out $(MOTION_ROUTED_RC))

$(MOTION_DIR)/eco_motion_hold.odb: $(MOTION_DIR)/eco_motion.odb $(MOTION_ROUTED_RC)/parasitics/slow_1p08V_125C.spef \
                                   eco/motion/hold.tcl $(FLOW_COMMON)
	$(call motion_logged,eco_motion_hold,BUILD_DIR=$(MOTION_DIR) ECO_SPEF_DIR=$(MOTION_ROUTED_RC)/parasitics \
	    $(LAYOUT) eco/motion/hold.tcl)

$(MOTION_FINAL).def: $(MOTION_DIR)/eco_motion_hold.odb flow/finish.tcl $(FLOW_COMMON)
	$(call motion_logged,finish,BUILD_DIR=$(MOTION_DIR) FINISH_STAGE=eco_motion_hold FINISH_DIR=final $(LAYOUT) flow/finish.tcl)

# The outline is frozen, so the target report reads the 1.0 floorplan's
$(MOTION_FINAL).gds: $(MOTION_FINAL).def flow/merge_gds.py
	$(call motion_logged,merge_gds,klayout -b -r flow/merge_gds.py -rd def_file=$(MOTION_FINAL).def -rd gds=$@)
	cp $(START_DIR)/reports/outline.rpt $(MOTION_DIR)/reports/outline.rpt

eco-motion: $(MOTION_FINAL).gds

# ----------------------------------------------------------------------------
# Checks of revision 1.1
# ----------------------------------------------------------------------------

eco-motion-bench: $(MOTION_SRC)/design.json
	signoff run $(MOTION_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(MOTION_SIGNOFF)/bench

# The full-field runs of the patched bench, from the copy, whose runner
# reads the cases there
MOTION_BENCH := $(MOTION_DIR)/bench/obj/Vdarling_oxi_tb

$(MOTION_BENCH): $(MOTION_SRC)/design.json $(KIT_MODELS)
	mkdir -p $(MOTION_DIR)/bench
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module darling_oxi_tb --timescale 1ns/1ps --build-jobs $(BENCH_JOBS) \
	  --Mdir $(MOTION_DIR)/bench/obj $(MOTION_RTL) $(addprefix $(MOTION_SRC)/,$(TB_SOURCES)) $(KIT_MODELS) \
	  > $(MOTION_DIR)/bench/build.log 2>&1 || (tail -40 $(MOTION_DIR)/bench/build.log; exit 1)

eco-motion-bench-long: $(MOTION_BENCH)
	python3 $(MOTION_SRC)/tests/run_bench.py --binary $(MOTION_BENCH) --logs $(CURDIR)/$(MOTION_DIR)/bench/logs \
	  --period $(PERIOD_NS) --long --jobs $(LONG_JOBS)

eco-motion-equivalence: $(MOTION_FINAL).def
	$(MAKE) equivalence EQUIV_BUILD=$(MOTION_DIR)/equivalence EQUIV_RTL="$(MOTION_RTL)" \
	    EQUIV_SYNTH=$(MOTION_DIR)/synth/$(DESIGN).v EQUIV_FINAL=$(MOTION_FINAL).v EQUIV_STAGES=$(MOTION_DIR)/synth/stages

eco-motion-own-checks: $(MOTION_FINAL).gds $(MOTION_RC)/parasitics/slow_1p08V_125C.spef
	$(MAKE) own-checks $(MOTION_VARS)
	$(MAKE) eco-motion-clock

eco-motion-layout-check: $(MOTION_FINAL).def
	$(MAKE) layout-check $(MOTION_VARS)

# What CI runs of the change
eco-motion-ci: eco-motion-bench eco-motion-bench-long eco-motion-equivalence eco-motion-layout-check

# The whole sign-off of revision 1.1 on a fresh 1.0 build, then the
# project's own checks on the ECO layout
eco-motion-signoff: eco-motion
	signoff run $(MOTION_CONFIG) --out $(MOTION_SIGNOFF)/full
	$(MAKE) eco-motion-own-checks

eco-motion-signoff-record: eco-motion
	signoff run $(MOTION_CONFIG) --record --out $(MOTION_SIGNOFF)/full
	$(MAKE) eco-motion-own-checks

eco-motion-views: eco-motion
	$(MAKE) views views-check $(MOTION_VARS)

# Clock arrival of the new registers against the 1.0 register spread, on
# sign-off's parasitics of the ECO layout
$(MOTION_RC)/parasitics/slow_1p08V_125C.spef: $(MOTION_FINAL).def
	$(call motion_logged,parasitics_final,signoff run $(MOTION_CONFIG) --only parasitics -D layout=final --out $(MOTION_RC))

# The 1.0 spread comes from 1.0's own clock report, which is made first
.PHONY: eco-motion-clock
eco-motion-clock: $(MOTION_RC)/parasitics/slow_1p08V_125C.spef
	$(MAKE) clock-reports
	for corner in slow fast; do \
	    $(call motion_logged,clock_new_$$corner,BUILD_DIR=$(MOTION_DIR) CLOCK_CORNER=$$corner CLOCK_SPEF_DIR=$(MOTION_RC)/parasitics \
	        START_CLOCK_REPORT=$(START_DIR)/reports/final_clock_tree_$$corner.rpt $(LAYOUT) eco/motion/clock_new.tcl) || exit 1; \
	done

endif
