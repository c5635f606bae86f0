==========================================
Run r12: release 1.2
==========================================

.. sectnum::

Run
===

Run r12 is the release run of revision 1.2, the compact outline. A fresh
clone of commit 7df558c was given an empty build folder, and the following
commands ran in it, one after the other, on eight threads for the layout
stages.

::

   make compact-signoff-record
   signoff run signoff/darling_oxi_compact.toml --release --out build/signoff/compact/release
   make compact-views

``make compact-signoff-record`` patched release 1.1's sources, built the
compact layout from synthesis to GDS, built releases 1.0 and 1.1 for the
pin order that sign-off compares, ran the whole sign-off with ``--record``
and then the project's own checks. It took 66 minutes, of which DRC took
48. The final DEFs of 1.0 and 1.1 are byte for byte those of runs r08 and
r10, and the compact final DEF is that of trial c07 of record r11, which
the same scripts built in the work tree.

=============== ================================================================== =================
Layout          sha256 of the final DEF                                            Same as
=============== ================================================================== =================
Release 1.0     007c7349da753a3a5b1bf7d9b9cb3fdcd7773c231c71b6bb02f1a3cc85e17554   run r08
Release 1.1     a3fdffdbe72da2fdde7549c068365839be75d4d523d02fabd2e35a75952020a6   run r10
Revision 1.2    23d8837832bb101fe8c7927fa3074c63c2ff7a9b5a44144ee05326d005ae763c   trial c07 (r11)
=============== ================================================================== =================

Sign-off
========

The run with ``--record`` ended as follows.

::

   PASS  slack        39 of 39 items passed, 259 s
   PASS  frozen       2 of 2 items passed, 534 s
   PASS  ir           2 of 2 items passed, 953 s
   PASS  lvs          11 of 11 items passed, 1185 s
   PASS  drc          3 of 3 items passed, 2886 s
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS darling_oxi_compact: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` kept the ports and the edge and order of every pin against
release 1.1's final DEF. The goals are the compact limits' die area of at
most 6,300,000 um2, the latency of exactly 39,504 cycles and 960 beats per
line, and the bench, coverage and mutant checks ran on the configuration
itself (98.5% of lines and 97.7% of branches, 29 of 30 and 19 of 20
mutants caught, the two survivors of 1.1).

The run with ``--release`` took 22 minutes and compared the figures with
the record just written. It ended as follows.

::

   PASS  lvs          11 of 11 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 1310 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS darling_oxi_compact: 31 passed; not applicable: rebuilt, levels, faults

The following table gives the slack of every mode and corner.

====== ============== ============ ============ ============ ============
Mode   Corner         Setup, 1.1   Setup, 1.2   Hold, 1.1    Hold, 1.2
====== ============== ============ ============ ============ ============
func   slow           +0.615 ns    +0.743 ns    +0.253 ns    +0.190 ns
func   typical        +2.523 ns    +2.562 ns    +0.127 ns    +0.148 ns
func   fast           +2.954 ns    +3.009 ns    +0.037 ns    +0.046 ns
shift  slow           +2.720 ns    +2.999 ns    +0.253 ns    +0.190 ns
shift  typical        +5.171 ns    +5.298 ns    +0.127 ns    +0.148 ns
shift  fast           +6.564 ns    +6.592 ns    +0.037 ns    +0.046 ns
====== ============== ============ ============ ============ ============

Against release 1.1
===================

The following table compares the layout with release 1.1 (run r10).
Utilization and region shares are cell area over the rows of the
floorplan check.

========================================= ======================= =======================
Figure                                    Release 1.1 (r10)       Revision 1.2 (r12)
========================================= ======================= =======================
Die                                       3,222 x 2,148 um        3,072 x 2,048 um
Die area                                  6,920,856 um2           6,291,456 um2
Core area                                 6,686,369 um2           6,072,706 um2
Rows after the halos                      3,175,320 um2           2,724,556 um2
Utilization less SRAMs at floorplan       56.3% (1.0 netlist)     68.3%
Utilization of the rows, final            66.9%                   78.1%
Centre, final                             68.8%                   82.7%
Global route over adjusted capacity       8 tracks on 8 edges     77 tracks on 66 edges
                                          (1.0, run r08)
Window network, longest routed            3,243 um at +0.849 ns   1,867 um at +1.278 ns
Window network, least slack               +0.615 ns               +0.742 ns
Setup, sign-off (func, slow)              +0.615 ns               +0.743 ns
Hold, sign-off (fast)                     +0.037 ns               +0.046 ns
Hold buffers                              935                     890
Cells placed                              116,451                 116,836
Cell area, sign-off                       2,125,749 um2           2,127,881 um2
Routed wire                               7,629,156 um            7,137,979 um
Power, typical corner                     62.8 mW                 62.5 mW
Static IR drop                            0.042% (0.51 mV)        0.062% (0.74 mV)
Register latency spread, slow / fast      0.249 / 0.153 ns        0.220 / 0.169 ns
Clock skew at sign-off                    0.249 ns                0.220 ns
========================================= ======================= =======================

The die is 9.1% smaller. The window network shortens by 17% in total
wire and by 42% in its longest net, and setup gains 0.13 ns, because the
centre is narrower and the east pins keep 1.1's places. The cost is the
density: the final rows are 78% full and the centre 83%, over the
floorplan check's 82% bar for placed regions, and global routing exceeds
the adjusted capacity by 77 tracks, 57 of them in the north-east gap. No
gcell edge is over its physical capacity, and the router left no marker.
The clock leaf step of the hold ECO found no leaf outside its window, and
the hold ECO itself repaired nothing (hold +0.0459 ns on sign-off's
parasitics before and after).

Own checks and views
====================

The own checks after the sign-off printed the following lines.

::

   PASS (floorplan check: centre 80.3%, north-east 80.6%, south-west 78.2% placed)
   scan check: 16 chains, 18996 flops, every marker after exactly its chain length, every later bit as shifted in
   RESET CHECK PASS: 1 sample in reset, 1500 core and 676 pclk samples after it, 6 transfers, scan_out unchecked
   PASS  flow_router_drc    0 lines of router markers
   die area                                    6291456.000  um2   at most 6300000   pass    outline.rpt
   core_clk latency spread of registers, slow        0.220  ns    none              -       final_clock_tree_slow.rpt

The chains hold 1,262 flops each on ``core_clk`` (chain 14: 1,250) and 78
on ``pclk``. ``make compact-views`` wrote the views and read them back. The
hand-off SDC timed in a fresh OpenSTA session agrees with sign-off within
0.102 ps at every mode and corner, and the LEF is 3,072 x 2,048 um with
every pin on its edge and in 1.1's order:

::

   s_nb_* s_wl_*                                     36  west   west   Metal3        410.2 to 444.9
   m_ov_*                                            35  east   east   Metal3    1,630.8 to 1,935.9
   apb_* core_clk pclk core_rst_n presetn scan_*    119  north  north  Metal2    2,372.1 to 3,051.5
   PASS views_readback  LEF and Liberty match the plan

CI
==

``.ci/run`` passed in a fresh clone of commit 7df558c with an empty HOME
in 21 minutes 40 seconds, while the record run's sign-off ran beside it,
and again at commit 15f6a0b, which adds only documents and a comment, in
20 minutes 19 seconds on an idle machine.
It now builds the compact layout through detailed routing with its early
sign-off checks, floorplan check, layout check, equivalence of its final
netlist and the pin table against 1.1's final DEF. The compact
configuration's bench runs in CI without coverage and mutants, because its
sources are release 1.1's, whose runs in the same CI stand for them.

Not checked
===========

DRC left the density rules out, as for 1.0 and 1.1, and the release run
left the kit's extra rules out, which the record run ran. The final regions
stand over the 82% bar that the floorplan check holds placed regions to,
and the read-data flops of the SRAMs do not sit at their pins (design
review, Revision 1.2 review, C1, C4 and C5). The clock leaf step has acted
only on trial c09, not on this layout.
