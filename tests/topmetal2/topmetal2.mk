# ============================================================================
# topmetal2.mk
# TopMetal2 wide-line spacing (TM2.bR) on the final layout, and its self test
# ============================================================================

TOPMETAL2_CHECK  = $(PYTHON_EXE) scripts/check_topmetal2.py
TOPMETAL2_REPORT ?= $(BUILD_DIR)/reports/topmetal2.rpt
TOPMETAL2_CASES  ?= build/topmetal2_cases

.PHONY: topmetal2-check topmetal2-selftest

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# No prerequisite on the layout: a missing GDS fails the check rather than
# starting the flow
topmetal2-check:
	$(TOPMETAL2_CHECK) $(FINAL).gds --report $(TOPMETAL2_REPORT)

# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------

# The close case must fail with a non-zero exit and a FAIL verdict, or the
# check measures nothing; the other two must pass.
topmetal2-selftest:
	$(PYTHON_EXE) tests/topmetal2/make_cases.py $(TOPMETAL2_CASES)
	@if $(TOPMETAL2_CHECK) $(TOPMETAL2_CASES)/tm2_close.gds --report $(TOPMETAL2_CASES)/tm2_close.rpt; then \
	  echo "topmetal2 self test: 4 um gap over 100 um passed, expected FAIL"; exit 1; fi
	@tail -n 1 $(TOPMETAL2_CASES)/tm2_close.rpt | grep -qx FAIL || \
	  { echo "topmetal2 self test: no FAIL verdict in $(TOPMETAL2_CASES)/tm2_close.rpt"; exit 1; }
	$(TOPMETAL2_CHECK) $(TOPMETAL2_CASES)/tm2_apart.gds --report $(TOPMETAL2_CASES)/tm2_apart.rpt
	$(TOPMETAL2_CHECK) $(TOPMETAL2_CASES)/tm2_short.gds --report $(TOPMETAL2_CASES)/tm2_short.rpt
	@echo "topmetal2 self test: FAIL, PASS, PASS as expected"
