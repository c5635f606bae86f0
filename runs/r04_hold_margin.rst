==========================================
Run r04, hold margin of the routed repair
==========================================

.. sectnum::

Cause
=====

Run r03 signed off with +9 ps of hold slack at the fast corner, on top of
the 50 ps hold uncertainty. Its repair on the routed layout padded only the
ends under 10 ps, so 259 ends, mostly short paths between neighbouring
flops of the ratio path and scan connections of the window, were left
within 40 ps of the bar. The extraction rules of the kit are nominal only,
and sign-off takes its minimum RC as 0.88 times their capacitance, so
nothing else covers a layout-dependent error of the extraction.

Fix
===

The repair on the routed layout now pads every end under 40 ps, on the same
sign-off parasitics of the routed layout, and nothing else in the flow
changed. The stage found 287 ends under the margin, inserted 212 hold
buffers, resized 10 cells and rerouted 439 nets, with no router markers.
The following lines are from the stage's reports before and after.

::

   before   worst slack min -0.0003   worst slack max 1.0375
   after    worst slack min  0.0405   worst slack max 1.0375

The whole flow from a clean checkout took 5 minutes on eight threads and
gave the same final DEF twice, once in a fresh clone and once in the
working tree.

Result
======

The following table compares the sign-off figures of the two layouts.

=================================== ============ ============
Figure                              Run r03      Run r04
=================================== ============ ============
hold_slack_ns (fast)                0.0091       0.0383
setup_slack_ns (func, slow)         1.0376       1.0376
power_mw                            62.4         62.4
cell_area_um2                       2,127,362    2,128,980
router_violations, drc_violations   0, 0         0, 0
=================================== ============ ============

The hold slack at the slow corner is +0.239 ns and at the typical corner
+0.120 ns. The other figures of the run did not change beyond rounding: the
window-to-lane network, the SRAM read paths and the clock tree read as in
run r03.

Sign-off
========

The whole sign-off run with ``--record`` on the layout of commit 705daa5
gave SIGNOFF PASS with 29 checks passed, DRC in 3,531 s with 0 markers, and
LVS clean. It also ran the testbench with the new short run
``stray_start``, and the mutant check caught 29 of 30 mutants over all
modules and 19 of 20 in control logic. The two survivors are listed in the
specification (Verification and sign-off, Mutants). The project's own
checks (scan shift, four-state reset, layout, clock tree and target
reports) passed after it. The check lines follow.

::

   PASS  bench        11 of 11 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  slack        39 of 39 items passed, 261 s
   PASS  mutants      2 of 2 items passed, 303 s
   PASS  gatesim      14 of 14 items passed, 373 s
   PASS  power        4 of 4 items passed, 558 s
   PASS  routing      6 of 6 items passed, 928 s
   PASS  ir           2 of 2 items passed, 981 s
   PASS  lvs          11 of 11 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 3531 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS darling_oxi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 19 checks passed as in run r03. Nothing was skipped. The hold
margin does not cover a slower or faster extraction corner than the kit's
rules give, because the kit has only nominal rules.
