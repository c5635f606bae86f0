==========================================
Run r24: release 1.6.1
==========================================

.. sectnum::

Run
===

Run r24 lays out release 1.6.1, release 1.6 with the two repairs, and is
its release run. Four layout trials in the work tree found the flow's
settings, and the release run then built the last of them from a clean
checkout.

Layout trials
=============

Each trial ran the whole flow from synthesis to the spare stage on eight
threads, with the repaired RTL (102,836 cells synthesized). Trial t1 used
release 1.6's settings unchanged.

===== ======= =============================================== ================================================
Trial Commit  Settings over 1.6's                             Result
===== ======= =============================================== ================================================
t1    188a689 none                                            routed with no marker; the spare plan left 178
                                                              registers beyond its 200 um bar, the smoother's
                                                              in the 77 um channel between the line store and
                                                              G1 up to 572.1 um, two in the north-east gap
t2    -       named pockets: three in that channel, 12 um     92 pockets; two G2 collar registers beyond the
              from either SRAM, one in the north-east gap     bar at its pin edge, 205.7 um
t3    11de88a revision 1.7's pockets whole: along every SRAM  119 pockets (88 grid, 22 edge, 9 named); spare
              edge at 60 um, and nine named points            plan 200.0 um; sign-off setup +0.264 ns, hold
                                                              +0.043 ns, electrical failed on 7 pins at the
                                                              slow corner and G3's ``A_DIN[36]`` at the
                                                              typical and fast corners
t4    ff216ac t3 and revision 1.7's routed repairs: fill      the ECO repaired 5 slew and 1 capacitance
              before the repair on the routed wires, pockets  misses (31 buffers on 21 nets, 20 cells
              held through the ECO, slew and capacitance      resized); spare plan 200.0 um; sign-off
              repaired on sign-off's parasitics with 10% in   setup +0.264 ns, hold +0.043 ns, electrical
              hand                                            19 of 19, frozen 4 of 4
===== ======= =============================================== ================================================

Trial t2 ran from an uncommitted settings file, which t3 replaced. In t1
release 1.6's grid of pockets, at 40 um from the SRAMs, reached no free
run in the channel between the line store and G1, where 1.6 met the bar
on runs of fill that its placement happened to leave (groups at 753, 49
and 757, 202 um). In t3 the worst slew was the 405 um net from
``u_nb_band.g_sram[0].u_collar._275_`` at (783.4, 1,576.3) um to its
collar register at (378.7, 1,591.4) um, 3.104 ns against 2.507 ns at the
slow corner; the flow's own report had it at 2.78 ns after the ECO, which
in 1.6's flow repairs hold alone. Revision 1.7's trials had found the same
places for pockets and the same repairs for the routed layout in the same
floorplan (record r23), so t3 and t4 took them whole rather than by parts.

The final DEF of t4 (sha256 147dc6e8...) is the release run's.

Release run
===========

A fresh clone of commit e00dff7 was given an empty build folder, and the
following commands ran in it, on eight threads for the layout stages.

::

   make -k -j2 repair-signoff-record
   signoff run signoff/darling_oxi_repair.toml --release --out build/signoff/repair/release

``make repair-signoff-record`` built release 1.6 and the new layout side
by side, ran the whole sign-off of ``darling_oxi_repair`` with
``--record`` and then the own checks. Its 17 figures were committed to
``runs/signoff.csv`` (commit a9b5827), which the clone's own copy held for
the release run.

=============== ================================================================== =================
Layout          sha256 of the final DEF                                            Same as
=============== ================================================================== =================
Release 1.6     3c97a3f6d6a1f28f5fc9060de9329c97f048ab872c86e28effb9ab241526e464   run r21
Release 1.6.1   147dc6e8c0290209ae5eec428dbfb69f8a90cf3f7864100f67da560d3dcd2507   trial t4, CI
=============== ================================================================== =================

Sign-off
========

The record run gave the following verdict, DRC with the kit's extra rules
ending last.

::

   PASS  gatesim      24 of 24 items passed, 1309 s
   PASS  frozen       4 of 4 items passed, 1502 s
   PASS  power        4 of 4 items passed, 1717 s
   PASS  ir           2 of 2 items passed, 2468 s
   PASS  rtl          7 of 7 items passed, 2956 s
   PASS  lvs          11 of 11 items passed, 3004 s
   PASS  drc          3 of 3 items passed, 7518 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS darling_oxi_repair: 30 passed; not applicable: rebuilt, levels, faults, record

The release run then gave the following verdict. It leaves the kit's
extra DRC rules out, as the release runs of 1.2 to 1.6 did, and the record
run ran them.

::

   PASS  drc          3 of 3 items passed, 2958 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS darling_oxi_repair: 31 passed; not applicable: rebuilt, levels, faults

Both runs' rtl check notes that 1 of 64,041 compare points
(``u_ratio.product_01_4[7]``) rests on 20,000 random cycles rather than a
proof; the project's equivalence check proved the final netlist equal to
the patched RTL as a whole (own checks below).

The frozen check against 1.6's final DEF kept the ports, pins, pin order
and outline with 0 changes. The equivalence checks passed against the
synthesized netlist (102,824 cells, 20,172 registers) and against the
patched RTL. The bench ran all twelve runs in 63 s, and gate-level
simulation passed each of them on both netlists from three random starts
and all ones. Coverage reached 98.6% of the lines and 97.7% of the
branches, and the mutants 26 of 30 and 19 of 20; the control survivor,
the egress's ``start_q`` inverted for ``own_parity_q``, fails the
full-field runs ``unclean_start`` and ``motion`` when planted in a copy
(release notes, Release 1.6.1, Limitations).

The following table gives the slack of every mode and corner.

====== ============== ============ ============ ============ ============
Mode   Corner         Setup        Hold         Recovery     Removal
====== ============== ============ ============ ============ ============
func   slow           +0.264 ns    +0.255 ns    +0.826 ns    +0.869 ns
func   typical        +1.398 ns    +0.133 ns    +3.500 ns    +0.504 ns
func   fast           +1.826 ns    +0.043 ns    +5.010 ns    +0.306 ns
shift  slow           +7.481 ns    +0.255 ns    +2.495 ns    not reported
shift  typical        +8.067 ns    +0.132 ns    +5.036 ns    not reported
shift  fast           +8.413 ns    +0.043 ns    +6.476 ns    not reported
====== ============== ============ ============ ============ ============

The worst setup path is the line store's read of bit 7 into its output
flop, and the worst hold a window strip word into a window pixel's scan
input at the fast corner. Power at the typical corner is 79.70 mW on the
workload (SRAMs 11.6 mW, clock 14.1 mW, leakage 37.5 uW), and the static
drop 0.069% (0.83 mV, VSS). Wire is 7,643,311 um with 0 router violations.

Test power
==========

``make repair-test-power`` ran in the work tree at commit e00dff7 on the
final DEF above (the same sha256), with the power window from the bench's
FIGURE lines:

::

   PASS  power        4 of 4 items passed, 606 s
           note: activity is counted from 347820 to 675612 ns of the run's 1.1928e+06
   PASS  ir           2 of 2 items passed, 1183 s
   figures: power_mw=232.21

The test draws 232.2 mW, of which the SRAMs take 140.0 mW, the clock tree
16.4 mW and leakage 37.8 uW, and the static drop is 0.101% (1.21 mV).
Video goes on through that run, as for 1.6.

Own checks
==========

``make repair-signoff-record`` ran the own checks after the sign-off in
the clone, and with ``-k`` went on past the clock check's failure, so the
make ended with an error on that check alone. The following table gives
each.

=========================================== ==========================================================
Check                                       Result
=========================================== ==========================================================
Floorplan and scan, placed, memory test     pass but for 2 listed density misses: centre 83.1%,
bars                                        north-east 82.6% against 82% (south-west 78.9%)
Floorplan and scan, final                   pass; regions reported (87.1%, 85.7%, 86.3%)
Scan shift                                  16 chains, 20,172 flops, 109 spare flops on no chain,
                                            every marker after exactly its chain length
Four-state reset                            RTL, synthesized and final netlists pass
Layout, flow's own reports                  setup and hold WNS met, 0 router markers
Spare check with its reach                  pass: 109 groups, 2,725 spares, 0 shut in, farthest
                                            register 200.0 um (bar 200 um)
Clock check by group                        fail at the slow corner: lanes' first stage from 2.213 ns
                                            (window 2.300 ns), launch from 2.078 ns (2.100 ns),
                                            registers 1.998 to 2.351 ns, spread 0.352 ns (2.100 ns,
                                            0.300 ns); at the fast corner lanes' first stage from
                                            0.996 ns (1.000 ns), in both modes; the SRAM group's 26
                                            clock pins pass at every corner
TopMetal2 spacing                           pass, no TopMetal2 shapes
Equivalence, synthesized and final          pass (37 s and 163 s)
=========================================== ==========================================================

Views
=====

``make repair-views`` ran in the work tree on the same final DEF, with
sign-off's report of the record run, and wrote the GDS, LEF, Liberty at the
slow and fast corners, netlist, SPEF at three corners and each mode's SDC
once a corner, and read them back in a fresh timing session, one mode and
corner a session:

::

   mode   corner        setup    sign-off  diff ps          hold    sign-off  diff ps
   func   slow         0.2644      0.2644   +0.000        0.2549      0.2549   +0.000
   func   fast         1.8258      1.8256   +0.159        0.0434      0.0434   +0.000
   shift  slow         2.4952      2.4952   +0.000        0.2549      0.2549   +0.000
   shift  fast         6.4757      6.4757   +0.001        0.0434      0.0434   +0.000
   PASS views_timing  every figure agrees with sign-off's
   PASS views_readback  LEF and Liberty match the plan

The spare map's 2,725 spares match the hand-off netlist (PASS).

CI
==

CI ran in a clean clone of commit e00dff7 with an empty HOME, beside the
record run and the work tree's test power and mutant runs, and passed in
42 min 49 s (2,569 s), over CI's 30 minutes. Its final DEF of 1.6.1 is
the one above. The repaired sources' full-field runs passed there, seven
of seven.
