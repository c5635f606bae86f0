# ============================================================================
# masks.mk
# Mask change list of a metal-only release, and its self test
# ============================================================================

MASK_OLD_GDS      ?= build/spare/final/darling_oxi.gds
MASK_NEW_GDS      ?=
MASK_REPORT       ?= build/masks/mask_diff.rpt
MASK_SELFTEST_GDS ?= build/spare/final/darling_oxi.gds
MASK_CASES        ?= build/masks
MASK_THREADS      ?= 4

MASK_DIFF = $(PYTHON_EXE) scripts/mask_diff.py --top $(DESIGN) --threads $(MASK_THREADS)

# Base layers that every transistor of a logic cell draws
MASK_MOVED_LAYERS = Activ.drawing GatPoly.drawing Cont.drawing

.PHONY: mask-diff mask-diff-selftest

# ----------------------------------------------------------------------------
# Release against release
# ----------------------------------------------------------------------------

# No prerequisite on either layout: a missing GDS fails the check rather
# than starting the flow
mask-diff:
	@test -n "$(MASK_NEW_GDS)" || { echo "mask-diff: set MASK_NEW_GDS to the new layout"; exit 1; }
	$(MASK_DIFF) $(MASK_OLD_GDS) $(MASK_NEW_GDS) --report $(MASK_REPORT)

# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------

# One logic cell moved by a placement site must fail with a non-zero exit
# and a FAIL line for each base layer of its transistors; the layout against
# itself must then pass. The moved copy is deleted once checked, because it
# is as large as the layout.
mask-diff-selftest:
	@mkdir -p $(MASK_CASES)
	$(PYTHON_EXE) tests/masks/move_cell.py $(MASK_SELFTEST_GDS) $(MASK_CASES)/moved_cell.gds --top $(DESIGN)
	@if $(MASK_DIFF) $(MASK_SELFTEST_GDS) $(MASK_CASES)/moved_cell.gds \
	    --report $(MASK_CASES)/moved_cell.rpt > /dev/null; then \
	  rm -f $(MASK_CASES)/moved_cell.gds; \
	  echo "mask self test: moved cell passed, expected FAIL"; exit 1; fi
	@rm -f $(MASK_CASES)/moved_cell.gds
	@tail -n 1 $(MASK_CASES)/moved_cell.rpt | grep -qx FAIL || \
	  { echo "mask self test: no FAIL verdict in $(MASK_CASES)/moved_cell.rpt"; exit 1; }
	@for layer in $(MASK_MOVED_LAYERS); do \
	  grep -q "^FAIL base: $$layer " $(MASK_CASES)/moved_cell.rpt || \
	    { echo "mask self test: no 'FAIL base: $$layer' line in $(MASK_CASES)/moved_cell.rpt"; exit 1; }; \
	done
	@grep "^FAIL base: " $(MASK_CASES)/moved_cell.rpt | sed 's/^/mask self test: /'
	$(MASK_DIFF) $(MASK_SELFTEST_GDS) $(MASK_SELFTEST_GDS) --report $(MASK_CASES)/unchanged.rpt > /dev/null
	@tail -n 1 $(MASK_CASES)/unchanged.rpt | grep -qx PASS || \
	  { echo "mask self test: no PASS verdict in $(MASK_CASES)/unchanged.rpt"; exit 1; }
	@echo "mask self test: moved cell fails on base layers, unchanged layout passes"
