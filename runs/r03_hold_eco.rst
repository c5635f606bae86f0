==========================================
Run r03, hold repair on the routed layout
==========================================

.. sectnum::

Cause
=====

The sign-off run of run r02 failed one item of slack. Hold at the fast
corner missed by 0.3 ps on a register-to-register path of the ratio path,
in both modes:

::

   fail hold/func/fast_1p32V_m40C: -0.000289 ns (at least 0),
     u_ratio.green_b_q[17]$_DFF_P_/Q to u_ratio.block_green_b_q[17]$_DFF_P_/D

The flow's own extraction read the same layout's hold at +0.10 ns, because
its routed hold repair ran on its own parasitics, which sign-off reads as
less capacitance and so less delay at the fast corner. 28 endpoints were
under 10 ps by sign-off's parasitics, all short paths between neighbouring
flops of the ratio path, some of them scan paths.

Fix
===

A scripted stage now repairs hold on the routed database. The routed layout
is finished once, sign-off extracts its parasitics, and the stage reads
them for the slow and fast corners, pads only the ends under 10 ps, and
reroutes the nets of new or moved cells. The first trial with a 50 ps
margin and padding of every end inserted 4,498 buffers. Padding only the
ends under the margin inserted 25, which this run keeps.

Result
======

The layout of commit 911c823 took 25 hold buffers and 50 rerouted nets,
with no router markers. The following lines are from the stage's reports
before and after, on sign-off's parasitics.

::

   before   worst slack min -0.0003   worst slack max 1.0375
   after    worst slack min  0.0111   worst slack max 1.0375

The window-to-lane network and the SRAM read paths were reported on the
final layout at the slow corner, first with the flow's own extraction and
then with sign-off's parasitics, one file a corner (section "Reports on
sign-off's parasitics"). The window drives 508 networks. The longest has
3,083 um of wire (pair register bit ``pair_upper[72]``, eight lanes) at
+1.282 ns of slack, and the least slack is +1.135 ns (``pair_upper[212]``).
The SRAM read paths have +1.037 ns (green band SRAM 3) to +1.437 ns of
slack, and the line store +1.273 ns. Congestion over the window uses 42%, 40%, 39% and 30% of the
Metal2 to Metal5 tracks on average, with the worst bin at 68% on Metal4.

Reports on sign-off's parasitics
================================

The flow's final reports first read the flow's own extraction, one file for
both corners, and gave +0.10 ns of hold where sign-off read +0.009 ns. They
now read sign-off's parasitics of the final layout, one file a corner, and
agree with sign-off. The following table gives the figures of the same
layout both ways, at the slow corner for setup and the fast corner for hold.

================================== ================= ===================
Figure                             Flow extraction   Sign-off parasitics
================================== ================= ===================
Setup WNS                          +1.05 ns          +1.04 ns
Hold WNS                           +0.10 ns          +0.01 ns
Longest window network, slack      +1.451 ns         +1.282 ns
Least window network slack         +1.227 ns         +1.135 ns
SRAM read paths, least slack       +1.054 ns         +1.037 ns
================================== ================= ===================

The clock tree's latency was read the same way, one corner a session and
without OCV, where it was first taken from the tree stage's estimate
(0.53 to 2.22 ns over every sink, SRAMs and clock gates included). The
following table gives the latency at each kind of ``core_clk`` sink.

=========== ======= ================== ==================
Sinks       Count   Slow corner (ns)   Fast corner (ns)
=========== ======= ================== ==================
Registers   18,891  1.854 to 2.334     0.791 to 1.066
Clock gates 444     0.755 to 1.760     0.340 to 0.842
SRAMs       13      1.383 to 1.572     0.653 to 0.756
=========== ======= ================== ==================

Sign-off
========

The whole sign-off run on this layout passed 29 checks, among them slack in
both modes at all three corners, DRC (0 markers, 3,588 s), LVS, IR drop,
power, routing, equivalence, crossings, coverage and mutants. It failed only
``record``, because ``runs/signoff.csv`` had no row yet. The following
figures are from its report.

=================================== ==================
Figure                              Value
=================================== ==================
setup_slack_ns (func, slow)         1.0376
hold_slack_ns (fast)                0.0091
clock_latency_ns                    1.99
clock_skew_ns                       0.48
power_mw                            62.4
ir_drop_pct                         0.05
die_area_um2                        6,920,856
cell_area_um2                       2,127,362
router_violations, drc_violations   0, 0
=================================== ==================

A parallel run with ``--record`` was stopped by the machine running out of
memory while both runs held their layouts, and was started again alone. It
wrote the figures to ``runs/signoff.csv`` and gave SIGNOFF PASS, with every
other check passed again.

The check lines of the run with ``--record`` follow.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        10 of 10 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 24 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 143 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  macros       11 of 11 items passed, 212 s
   PASS  crossings    8 of 8 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 266 s
   PASS  electrical   19 of 19 items passed, 267 s
   PASS  corners      12 of 12 items passed, 273 s
   PASS  slack        39 of 39 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 317 s
   PASS  gatesim      12 of 12 items passed, 372 s
   PASS  constrained  19 of 19 items passed, 487 s
   PASS  clocks       16 of 16 items passed, 487 s
   PASS  exceptions   3 of 3 items passed, 487 s
   PASS  sdc          21 of 21 items passed, 487 s
   PASS  power        4 of 4 items passed, 576 s
   PASS  routing      6 of 6 items passed, 834 s
   PASS  ir           2 of 2 items passed, 992 s
   PASS  rtl          7 of 7 items passed, 1108 s
   PASS  lvs          11 of 11 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 3582 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS darling_oxi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
