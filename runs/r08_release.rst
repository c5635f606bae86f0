==========================================
Run r08: release 1.0
==========================================

.. sectnum::

Run
===

Run r08 is the release run. A fresh clone of commit e5cc032 was given an
empty build folder, and the following commands ran in it, one after the
other, on eight threads for the layout stages.

::

   make signoff-record
   signoff run signoff/darling_oxi.toml --release --out build/signoff/release
   make views views-check

``make signoff-record`` built the layout from synthesis to GDS, ran the
whole sign-off with ``--record`` and then the project's own checks. It took
60 minutes, of which the sign-off run took 53, most of it in DRC. The final DEF is identical, byte for byte,
to that of run r07, which the same flow built in the work tree. ``make
views views-check`` ran from the work tree on this build at commit 16da5e0,
whose only change to the checks is a clean failure where the sign-off
report lacks a clock arrival.

Sign-off
========

The run with ``--record`` ended as follows.

::

   PASS  slack        39 of 39 items passed, 278 s
   PASS  lvs          11 of 11 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 3186 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS darling_oxi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run with ``--release`` took 20 minutes and compared the figures with
the record just written. It ended as follows.

::

   PASS  lvs          11 of 11 items passed, 1129 s
   PASS  drc          3 of 3 items passed, 1173 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS darling_oxi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The following table gives the main figures of the release against run r04,
the last layout before the clock tree work of run r07.

=================================== ============ ============
Figure                              Run r04      Run r08
=================================== ============ ============
setup_slack_ns (func, slow)         1.0376       0.6170
hold_slack_ns (fast)                0.0383       0.0512
clock_skew_ns                       0.4797       0.2473
port_skew_ns                        0.3336       0.1339
power_mw                            62.4         62.6
ir_drop_pct                         0.052        0.042
cell_area_um2                       2,128,980    2,122,465
router_violations, drc_violations   0, 0         0, 0
=================================== ============ ============

Own checks and views
====================

The own checks after the sign-off printed the following lines.

::

   scan check: 16 chains, 18969 flops, every marker after exactly its chain length, every later bit as shifted in
   RESET CHECK PASS: 1 sample in reset, 1500 core and 676 pclk samples after it, 6 transfers, scan_out unchecked
   PASS  flow_setup_slack   setup WNS
   PASS  flow_hold_slack    hold WNS
   PASS  flow_router_drc    0 lines of router markers
   core_clk latency spread of registers, slow        0.247  ns    none              -       final_clock_tree_slow.rpt
   cell utilization less SRAMs, floorplan           56.300  %     55.9 to 56.5      pass    outline.rpt
   die width to height                               1.500        1.4925 to 1.5075  pass    outline.rpt

``make views views-check`` wrote every view and read them back.

::

   func   slow         0.6170      0.6170   +0.000        0.2534      0.2534   +0.000     0 of 40
   func   fast         2.9559      2.9555   +0.418        0.0512      0.0512   +0.000     0 of 40
   PASS views_timing  every figure agrees with sign-off's
   PASS views_readback  LEF and Liberty match the plan

Unchecked
=========

The sign-off notes name what its checks leave out. DRC did not check
density, and treats the SRAMs as black boxes, as LVS does. The equivalence
and RTL checks compare with ``scan_en`` and ``scan_mode`` at 0 and leave the
scan outputs out, and 3 of 60,432 compare points of the RTL check rest on
20,000 random cycles rather than a proof. Power leaves glitches out,
because the activity comes from a run without cell delays. The static IR
drop is fed at every strap pin. The release run leaves the kit's extra DRC
rules out, as it does for every design over 10,000 cells, and the run with
``--record`` ran them.
