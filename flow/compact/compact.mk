# ============================================================================
# compact.mk
# Revision 1.2: release 1.1's RTL in the compact outline
# ============================================================================

COMPACT_DIR     := build/compact
COMPACT_CONFIG  := signoff/$(DESIGN)_compact.toml
COMPACT_FINAL   := $(COMPACT_DIR)/final/$(DESIGN)
COMPACT_SIGNOFF := $(SIGNOFF_OUT)/compact
PIN_TABLE       := flow/compact/pins_1_1.tsv

# The flow's own targets, run again on the compact build with its settings
COMPACT_VARS     = BUILD_DIR=$(COMPACT_DIR) FLOW_VARIANT=compact RTL_FILES="$(MOTION_RTL)" \
                   CONFIG=$(COMPACT_CONFIG) PARASITICS_CONFIG=$(COMPACT_CONFIG) SIGNOFF_OUT=$(COMPACT_SIGNOFF) \
                   CLOCK_BALANCE=$(COMPACT_DIR)/clock_balance.tcl \
                   SIGNOFF_REPORT=$(COMPACT_SIGNOFF)/full/report.json

ifeq ($(BUILD_DIR),$(START_DIR))

.PHONY: compact compact-place compact-bench compact-early compact-floorplan-check compact-layout-check \
        compact-equivalence compact-pin-table compact-pin-table-check compact-ci compact-signoff \
        compact-signoff-record compact-own-checks compact-views compact-picture

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Release 1.1's patched sources first, then every stage from synthesis. The
# placed stage is a target of its own for the early checks, and the rest
# waits for it, so that two builds never share the folder.
compact-place: eco-motion-src
	$(MAKE) place $(COMPACT_VARS)

compact: compact-place
	$(MAKE) finish $(COMPACT_VARS)

# The table of 1.1's pins that the compact floorplan places from. It is
# committed, and written again from 1.1's final DEF by this target.
compact-pin-table: eco-motion
	python3 flow/compact/pin_table.py $(MOTION_FINAL).def --out $(PIN_TABLE)

compact-pin-table-check: eco-motion
	mkdir -p $(COMPACT_DIR)/reports
	python3 flow/compact/pin_table.py $(MOTION_FINAL).def --out $(COMPACT_DIR)/reports/pins_1_1.tsv
	cmp $(PIN_TABLE) $(COMPACT_DIR)/reports/pins_1_1.tsv

compact-picture: compact
	$(MAKE) picture $(COMPACT_VARS) PICTURE_OUT=runs/darling_oxi_compact.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The sources are release 1.1's, so its coverage and mutant runs in
# eco-motion-bench stand for this configuration's.
compact-bench: eco-motion-src
	signoff run $(COMPACT_CONFIG) --only lock,design,bench -j 4 --out $(COMPACT_SIGNOFF)/bench

compact-early: compact-place
	$(MAKE) early $(COMPACT_VARS)

compact-floorplan-check: compact-place
	python3 scripts/check_floorplan.py $(COMPACT_DIR)/place.def --variant compact \
	    --report $(COMPACT_DIR)/reports/place_regions.rpt

compact-layout-check: compact
	$(MAKE) layout-check $(COMPACT_VARS)

compact-equivalence: compact
	$(MAKE) equivalence EQUIV_BUILD=$(COMPACT_DIR)/equivalence EQUIV_RTL="$(MOTION_RTL)" \
	    EQUIV_SYNTH=$(COMPACT_DIR)/synth/$(DESIGN).v EQUIV_FINAL=$(COMPACT_FINAL).v EQUIV_STAGES=$(COMPACT_DIR)/synth/stages

# What CI runs of the compact layout
compact-ci: compact-bench compact-early compact-floorplan-check compact-layout-check compact-equivalence \
            compact-pin-table-check

# ----------------------------------------------------------------------------
# Sign-off and views
# ----------------------------------------------------------------------------

# The whole sign-off reads 1.1's final DEF for the pin order, so 1.1 is
# built too
compact-signoff: compact eco-motion
	signoff run $(COMPACT_CONFIG) --out $(COMPACT_SIGNOFF)/full
	$(MAKE) compact-own-checks

compact-signoff-record: compact eco-motion
	signoff run $(COMPACT_CONFIG) --record --out $(COMPACT_SIGNOFF)/full
	$(MAKE) compact-own-checks

compact-own-checks: compact compact-floorplan-check
	$(MAKE) own-checks $(COMPACT_VARS)

compact-views: compact
	$(MAKE) views views-check $(COMPACT_VARS)

endif
