# ============================================================================
# spares.mk
# Spare groups of the final layout, and their self test
# ============================================================================

SPARE_FINAL_DEF  ?= build/spare/final/darling_oxi.def
SPARE_REPORT     ?= build/spare/reports/spares.rpt
SPARE_MAP        ?= build/spare/reports/spare_map.tsv
SPARE_CASES      ?= build/spare_cases
SPARE_MIX        ?= flow/spare/mix.tsv
SPARE_BAR        ?= 200
SPARE_AREA_SHARE ?= 0.02
SPARE_CHECK_ARGS ?=

SPARE_CHECK = python3 scripts/check_spares.py --mix $(SPARE_MIX) --bar $(SPARE_BAR) \
              --area-share $(SPARE_AREA_SHARE) --variant grade_125

# Case and the check whose FAIL line must name its fault
SPARE_BAD_CASES = floating_input:tie-off far_register:reach loaded_output:output clock_pin:clock shut_output:access

.PHONY: spare-check spare-check-selftest

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# No prerequisite on the layout: a missing DEF fails the check rather than
# starting the flow
spare-check:
	$(SPARE_CHECK) $(SPARE_FINAL_DEF) --report $(SPARE_REPORT) --map $(SPARE_MAP) $(SPARE_CHECK_ARGS)

# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------

# Each case is written, checked and deleted before the next, so no more
# than one edited copy of the layout is on disk at a time. A case must fail
# with a non-zero exit and a FAIL line of its check that names the edited
# cell; the unchanged layout must then pass. A case that comes with an
# access table is checked under the open-output rule of revision 1.6.
spare-check-selftest:
	@mkdir -p $(SPARE_CASES)
	@for entry in $(SPARE_BAD_CASES); do \
	  name=$${entry%%:*}; label=$${entry#*:}; \
	  python3 tests/spares/make_cases.py $(SPARE_FINAL_DEF) $(SPARE_CASES) $$name --bar $(SPARE_BAR) || exit 1; \
	  access=; test -f $(SPARE_CASES)/$$name.access.tsv && access="--access $(SPARE_CASES)/$$name.access.tsv --open-outputs"; \
	  if $(SPARE_CHECK) $(SPARE_CASES)/$$name.def $$access --report $(SPARE_CASES)/$$name.rpt > /dev/null; then \
	    echo "spare self test: $$name passed, expected FAIL"; exit 1; fi; \
	  rm -f $(SPARE_CASES)/$$name.def $(SPARE_CASES)/$$name.access.tsv; \
	  test -s $(SPARE_CASES)/$$name.expect && \
	    grep "^FAIL $$label: " $(SPARE_CASES)/$$name.rpt | grep -qF -f $(SPARE_CASES)/$$name.expect || \
	    { echo "spare self test: no 'FAIL $$label:' line of $$name holds $$(cat $(SPARE_CASES)/$$name.expect)"; exit 1; }; \
	  echo "spare self test: $$(grep "^FAIL $$label: " $(SPARE_CASES)/$$name.rpt | grep -m 1 -F -f $(SPARE_CASES)/$$name.expect)"; \
	done
	$(SPARE_CHECK) $(SPARE_FINAL_DEF) --report $(SPARE_CASES)/unchanged.rpt > /dev/null
	@tail -n 1 $(SPARE_CASES)/unchanged.rpt | grep -qx PASS || \
	  { echo "spare self test: no PASS verdict in $(SPARE_CASES)/unchanged.rpt"; exit 1; }
	@echo "spare self test: five faults found, unchanged layout passes"
