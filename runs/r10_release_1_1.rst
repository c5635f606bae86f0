==========================================
Run r10: release 1.1
==========================================

.. sectnum::

Run
===

Run r10 is the release run of revision 1.1. A fresh clone of commit 7640375
was given an empty build folder, and the following commands ran in it, one
after the other, on eight threads for the layout stages.

::

   make eco-motion-signoff-record
   signoff run signoff/darling_oxi_motion.toml --release --out build/signoff/motion/release
   make eco-motion-views

``make eco-motion-signoff-record`` built the 1.0 layout from synthesis to
GDS, patched a copy of the sources, synthesized it, derived the gate-level
patch, ran the ECO's two passes on the 1.0 database, finished its GDS, ran
the whole sign-off of ``darling_oxi-motion`` with ``--record`` and then the
project's own checks on the ECO layout. It took 79 minutes, of which the
sign-off run took 62, most of it in DRC. The 1.0 final DEF that it built is
identical, byte for byte, to that of run r08, and the ECO's final DEF to
that of the last build of run r09.

The own checks passed but the last step, the clock report of the new
registers, which stopped because no 1.0 clock report had been made in the
clean build. Commit f52f18e makes the 1.0 report first, and ``make
eco-motion-own-checks`` then ran again in the same clone and build at that
commit and passed. The release run and the views ran at commit 7640375.

Revision 1.0 was rebuilt and signed off alone as well, from a clean
checkout of commit 4be3c9e, whose 1.0 sources and scripts are those of
commit 7640375. ``make signoff`` there gave SIGNOFF PASS with 30 checks
passed, the record 17 of 17, DRC in 3,436 s with 0 markers, and every own
check passed, and its final DEF is again that of run r08.

Sign-off
========

The run with ``--record`` ended as follows.

::

   PASS  frozen       5 of 5 items passed, 564 s
   PASS  slack        39 of 39 items passed, 285 s
   PASS  lvs          11 of 11 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 3726 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS darling_oxi-motion: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the ECO layout with the 1.0 final DEF and found
0 changes of ports, pins, pin order, outline and placement. Its figures
were 194 cells added, 0 removed, 0 resized, 0 moved and 352 nets rerouted,
against goals of 250, 0 and 420 cells and nets. The change therefore
touches the base layers under the 194 new cells and under the fill that
gave way to them, and Metal1 to Metal5 with their vias on the rerouted
nets. The power grid's wiring in the DEF, TopMetal1 included, is the same
as in 1.0, and nothing lies on TopMetal2. The run with ``--release``
took 24 minutes and compared the figures with the record just written. As
for every release of over 10,000 cells, its DRC left the kit's extra rules
out, which the record run ran.

::

   PASS  drc          3 of 3 items passed, 1405 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS darling_oxi-motion: 31 passed; not applicable: rebuilt, levels, faults

Results
=======

The following table gives the main figures of release 1.1 against release
1.0.

=================================== ============ ============
Figure                              Run r08      Run r10
=================================== ============ ============
setup_slack_ns (func, slow)         0.6170       0.6153
hold_slack_ns (fast)                0.0512       0.0375
hold, slow corner                   0.2534       0.2534
power_mw                            62.6         62.8
ir_drop_pct                         0.04         0.04
clock_skew_ns                       0.247        0.249
port_skew_ns                        0.134        0.136
synth_cells                         99,688       99,876
registers                           18,969       18,996
lines and branches covered          98.7, 97.9%  98.5, 97.7%
mutants caught, all and control     29/30, 19/20 29/30, 19/20
router_violations, drc_violations   0, 0         0, 0
=================================== ============ ============

The worst hold path is now ``u_search.u_block.current[7][0]`` to the scan
input of ``u_search.u_min_select.previous_dy[3]``, a 1.0 path. Its capture
register sits on ``clknet_leaf_140_core_clk``, which took two of the new
flops, so its clock arrives later and its hold fell from above 51 ps to
37 ps. The latency of the workload run is 39,504 cycles on every beat with
960 beats per line, as in 1.0.

The own checks on the ECO layout gave the following lines.

::

   scan check: 16 chains, 18996 flops, every marker after exactly its chain length, every later bit as shifted in
   RESET CHECK PASS: 1 sample in reset, 1500 core and 676 pclk samples after it, 6 transfers, scan_out unchecked
   PASS  flow_router_drc    0 lines of router markers
   core_clk latency spread of registers, slow        0.249  ns
   0 of 27 outside the 1.0 spread   (slow and fast)

Views
=====

``make eco-motion-views`` wrote GDS, LEF, Liberty at the slow and fast
corners, the final netlist, SPEF of each corner and the SDC of each mode,
and read them back. The LEF is identical to that of 1.0. Every hand-off
SDC figure agrees with sign-off within 0.152 ps, and the LEF and Liberty
match the plan.

::

   PASS views_timing  every figure agrees with sign-off's
   PASS views_readback  LEF and Liberty match the plan

CI
==

``.ci/run`` passed in a clean clone of commit 7640375 with an empty HOME in
20 minutes 13 s, beside the release run. It ran the bench, coverage and
mutants of both configurations, the full-field runs of both revisions
(``+test=motion`` in 147 s), the flow through GDS, the ECO stage and its
layout check, and equivalence of the synthesized and final netlists of
both revisions. It passed again in a clean clone of commit fc0b4bf, which
declares the release, in 19 minutes 4 s.

Not checked
===========

The sign-off DRC did not check density. One of 60,513 RTL compare points,
``u_ratio.product_00_4[7]``, rests on 20,000 random cycles. The exact edge
of the ``MOTION`` update and of a ``THRESHOLD`` write's effect are
bracketed by testbench reads and not probed one edge at a time.
