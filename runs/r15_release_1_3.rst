==========================================
Run r15: release 1.3
==========================================

.. sectnum::

Run
===

Run r15 is the release run of revision 1.3, the 125 MHz speed grade. A
fresh clone of commit 0a5bbbd was given an empty build folder, and the
following commands ran in it, one after the other, on eight threads for the
layout stages.

::

   make grade-signoff-record
   signoff run signoff/darling_oxi_125.toml --release --out build/signoff/grade_125/release
   make grade-views

``make grade-signoff-record`` patched release 1.1's sources, made the
grade's case set and design description, built the grade's layout from
synthesis at 8.0 ns to GDS, built release 1.2's layout for the pin order
that sign-off compares, ran the whole sign-off with ``--record`` and then
the grade's own checks. The whole sign-off took 54 minutes, DRC with the
kit's extra rules ending last at 3,221 s, while a CI run went on in another
clone for part of it. The grade's final DEF is that of the work tree's last
build of the same scripts, and release 1.2's final DEF is byte for byte
that of run r12.

=============== ================================================================== =================
Layout          sha256 of the final DEF                                            Same as
=============== ================================================================== =================
Revision 1.2    23d8837832bb101fe8c7927fa3074c63c2ff7a9b5a44144ee05326d005ae763c   run r12
Revision 1.3    6e1f30cdb6a1bcc89a286620d88aa7549c087e3972ee173c633831dbc7e88e3a   work tree, same
                                                                                   scripts
=============== ================================================================== =================

Constraints
===========

The grade's functional constraints are committed in
``constraints/grade_125/``, arranged by clock and interface as the
released ones, with a common file of their own. ``make grade-sdc`` compares
them with the released functional constraints, which release 1.2 signed
off with; outside comments only these lines differ, and the check fails on
any other (seen once on a changed setup uncertainty, below):

::

   < set core_clk_period 9.009
   > set core_clk_period 8.0
   < set crossing_bound 9.0
   > set crossing_bound 8.0

Shift mode keeps the released constraints. Every exception keeps its
written reason; the bound's reason now gives the grade's period.

Sign-off
========

The run with ``--record`` ended as follows.

::

   PASS  slack        39 of 39 items passed, 331 s
   PASS  gatesim      14 of 14 items passed, 516 s
   PASS  clocks       16 of 16 items passed, 578 s
   PASS  frozen       2 of 2 items passed, 671 s
   PASS  power        4 of 4 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1254 s
   PASS  lvs          11 of 11 items passed, 1411 s
   PASS  drc          3 of 3 items passed, 3221 s
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS darling_oxi_125: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` kept the ports and the edge and order of every pin against
release 1.2's final DEF. The goals are the grade's limits: the die area of
at most 6,300,000 um2, the latency of exactly 39,504 cycles and 960 beats
per line; the bench, coverage and mutant checks ran on the grade's design
description, release 1.1's sources with ``core_clk`` at 8.0 ns and the
case set made for it.

The run with ``--release`` took 24 minutes and compared the figures with
the record just written. It ended as follows.

::

   PASS  lvs          11 of 11 items passed, 1386 s
   PASS  drc          3 of 3 items passed, 1457 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS darling_oxi_125: 31 passed; not applicable: rebuilt, levels, faults

The following table gives the slack of every mode and corner.

====== ============== ============ ============ ============ ============
Mode   Corner         Setup, 1.2   Setup, 1.3   Hold, 1.2    Hold, 1.3
                      (9.009 ns)   (8.0 ns)
====== ============== ============ ============ ============ ============
func   slow           +0.743 ns    +0.296 ns    +0.190 ns    +0.244 ns
func   typical        +2.562 ns    +1.496 ns    +0.148 ns    +0.145 ns
func   fast           +3.009 ns    +1.968 ns    +0.046 ns    +0.050 ns
shift  slow           +2.999 ns    +2.998 ns    +0.190 ns    +0.244 ns
shift  typical        +5.298 ns    +5.321 ns    +0.148 ns    +0.145 ns
shift  fast           +6.592 ns    +6.623 ns    +0.046 ns    +0.050 ns
====== ============== ============ ============ ============ ============

Against run r13
===============

Run r13 timed release 1.2's layout at 8.0 ns. The following table compares
it with the grade's own layout, by sign-off's figures and the timing study
by path class (``make grade-timing-1.3`` on the same layout, one corner a
session, which gives sign-off's setup and hold figures).

====================================== ======================= ======================= =======================
Figure                                 1.2's layout at 8.0 ns  Release 1.3 (r15)       Release 1.2 at 9.009 ns
                                       (r13)                                           (r12)
====================================== ======================= ======================= =======================
Setup WNS, func, slow                  -0.266 ns               +0.296 ns               +0.743 ns
Setup TNS, failing endpoints           -40.9 ns, 499           0, 0                    0, 0
Hold, fast corner                      +0.046 ns               +0.050 ns               +0.046 ns
Window-to-lane network                 -0.266 ns               +0.369 ns               -
SAD trees and minimum select           -0.203 ns               +0.342 ns               -
Worst SRAM read                        NB0, -0.237 ns          line store, +0.296 ns   NB2, +0.742 ns
SRAM reads failing                     9 of 12, 416 endpoints  none                    none
Ratio and calibration                  -0.080 ns               +0.785 ns               -
APB registers on core_clk              +0.199 ns               +0.794 ns               -
SRAM address, data and enables         +3.639 ns               +3.558 ns               -
Wire to the worst read's flop          0.324 ns                0.000 ns                -
Window network, longest routed         1,867 um                2,028 um at +0.902 ns   1,867 um at +1.278 ns
Window network, least slack            -                       +0.391 ns               +0.742 ns
Register latency spread, slow          0.220 ns                0.272 ns                0.220 ns
Global route over adjusted capacity    77 tracks               149 tracks (259 after   77 tracks
                                                               repair)
Final rows filled (centre, north-east) 78.1% (82.7%, 84.1%)    78.1% (81.7%, 82.4%)    78.1% (82.7%, 84.1%)
Hold buffers                           890                     991                     890
Cells placed, cell area                116,836, 2,127,881 um2  116,552, 2,129,108 um2  116,836, 2,127,881 um2
Routed wire                            7,137,979 um            7,100,211 um            7,137,979 um
Power, typical corner, workload        -                       70.9 mW at 125 MHz      62.5 mW at 111 MHz
Static IR drop                         -                       0.074% (0.88 mV)        0.062% (0.74 mV)
====================================== ======================= ======================= =======================

Every class that failed at 8.0 ns on 1.2's layout passes on the grade's.
The reads gain from the SRAM clocks' lead and from the flops at the pins;
the lanes gain from synthesis and repair at 8.0 ns and from their later
clock. Power rises by 13% against 1.2 at 111 MHz, about the ratio of the
clocks (12.6%), with 12.2 mW in the clock network and 11.6 mW in the
SRAMs. The figures of the grade's classes come from the timing study on
the same layout in the work tree, whose final DEF is this run's.

Clock plan
==========

The grade's clock check (``make grade-clock-check``, run by the own checks)
read every sink and every tree pin on sign-off's parasitics of the final
layout without OCV, at the slow, typical and fast corners in both modes,
which gave the same figures. The following excerpt of its report gives mode
``func`` at the slow and fast corners.

::

   clock     group      mode   corner  count     min     max  spread  window, spread target    result
   core_clk  lane_first func   slow      960   2.324   2.515   0.192  2.300-2.750, 0.300       pass
   core_clk  launch     func   slow    10093   2.197   2.388   0.191  2.100-2.550, 0.300       pass
   core_clk  port       func   slow      101   2.229   2.433   0.204  2.150-2.500, 0.250       pass
   core_clk  read       func   slow      719   2.295   2.408   0.113  2.100-2.500, 0.300       pass
   core_clk  register   func   slow     7045   2.183   2.455   0.272  2.100-2.550, 0.300       pass
   core_clk  sram       func   slow       13   1.548   1.772   0.225  1.450-1.800, 0.300       pass
   core_clk  sram       func   fast       13   0.710   0.818   0.107  0.650-0.900, 0.200       pass
   offset core_clk lane_first - launch func slow: 0.091 ns (2.391 less 2.300), least 0.050 ns, pass
   worst slew func slow: 0.404 ns at clkbuf_3_1__f_u_search_u_window__00038_/A (core_clk, buffer, sg13g2_buf_16), limit 0.450 ns, pass
   worst sink slew func typ: 0.137 ns at u_calibration.g_entry[127].entry_q[0]$_DFF_PN0_/CLK (core_clk, sg13g2_sdfrbpq_1), limit 0.150 ns, 0 pins over, pass
   least SRAM lead func slow: 0.607 ns at u_green_band.g_sram[2].u_sram.u_macro (RM_IHPSG13_1P_1024x64_c2_bm_bist), least 0.470 ns, pass
   least SRAM lead func fast: 0.248 ns at u_green_band.g_sram[2].u_sram.u_macro (RM_IHPSG13_1P_1024x64_c2_bm_bist), least 0.150 ns, pass
   PASS clock_groups  every sink within its group's window, every offset, clock-tree and sink slew and SRAM lead within its target

Each SRAM has a clock buffer of its own (four were split from shared
ones), and ten of the twelve moved up the tree at placement, nine by one
level and the line store's by two (``cts_sram_lead.rpt``). On sign-off's
parasitics the SRAMs lead their own read-data flops by 0.607 ns (green band SRAM 2) to
0.781 ns (R2) at the slow corner and by 0.248 to 0.342 ns at the fast
corner. The 155 buffers of drive 2 put the lanes' first stage 0.091 ns
after the window and block registers on mean at the slow corner (0.039 ns
at the fast corner). The register spread (0.272 ns) is inside the plan's
0.30 ns; the flow's own clock report, which puts every register in one
group, reads 0.332 ns with the moved lanes and read flops in it.

Own checks and views
====================

The grade's own checks after the sign-off printed the following lines: the
floorplan check of the placed layout, the scan and reset checks, the layout
check, the target report, the clock check, the TopMetal2 check and
equivalence.

::

   centre              2215183      1753732        79.2%
   south-west            34213        26445        77.3%
   north-east           284725       222939        78.3%
   PASS
   scan check: 16 chains, 18996 flops, every marker after exactly its chain length, every later bit as shifted in
   RESET CHECK PASS: 1 sample in reset, 1500 core and 676 pclk samples after it, 6 transfers, scan_out checked
   RESET CHECK PASS: 1 sample in reset, 1500 core and 676 pclk samples after it, 6 transfers, scan_out unchecked
   PASS  flow_router_drc    0 lines of router markers
   die area                                    6291456.000  um2   at most 6300000   pass    outline.rpt
   PASS clock_groups  every sink within its group's window, every offset, clock-tree and sink slew and SRAM lead within its target
   shapes       0 merged TopMetal2 shapes
   note         no TopMetal2 shapes to measure
   PASS
   equivalence synth: passed in 24 s
   equivalence final: passed in 104 s

The reset check passed on the RTL, the synthesized netlist (both with
``scan_out`` checked) and the final netlist. Equivalence proved the
synthesized netlist and the final netlist, with ``scan_en`` held low and
the scan outputs removed, equal to release 1.1's patched RTL.

``make grade-views`` wrote the views and read them back. The hand-off SDC
timed in a fresh OpenSTA session agrees with sign-off within 0.141 ps at
every mode and corner, and the LEF is 1.2's:

::

   func   slow         0.2961      0.2961   +0.000        0.2443      0.2443   +0.000     0 of 40
   func   fast         1.9685      1.9684   +0.141        0.0497      0.0497   +0.000     0 of 40
   PASS views_timing  every figure agrees with sign-off's
   s_nb_* s_wl_*                                     36  west   west   Metal3        410.2 to 444.9
   m_ov_*                                            35  east   east   Metal3    1,630.8 to 1,935.9
   apb_* core_clk pclk core_rst_n presetn scan_*    119  north  north  Metal2    2,372.1 to 3,051.5
   overlay outputs       35  35/35     4.267     2.818      4.5       1.546    0.504    8.000     1.9-6.2
   PASS views_readback  LEF and Liberty match the plan

Own checks on bad inputs
========================

Each new check of the grade was seen to fail once on a bad input.

Clock check, a sink moved off its target. In a scratch copy of the final
database of the work tree's build, whose final DEF is this run's, one
register of a lane's first stage was taken
from behind its delay buffer onto the buffer's input net, and the check's
session at the slow corner in mode ``func`` ran on it:

::

   moving u_search.g_lane\[7\].u_lane.partial\[2\]\[8\]$_DFF_P_/CLK from delayed_clock36893 (driven by delayed_clock36892, sg13g2_buf_2) to clknet_leaf_1_u_search_g_lane_7__u_lane__0001_
   core_clk  lane_first func   slow      960   2.268   2.515   0.248  2.300-2.750, 0.300       FAIL
   FAIL func slow: core_clk u_search.g_lane[7].u_lane.partial[2][8]$_DFF_P_/CLK early arrival 2.2675 ns outside lane_first's window 2.300 to 2.750 ns
   FAIL clock_groups  2 failures

On the first release build, whose clocks of NB0 and R1 arrived at 1.80
and 1.82 ns, the check failed on the SRAM window before the flow aimed the
SRAM clocks at 1.60 ns:

::

   FAIL func slow: core_clk u_ratio_band.g_sram[1].u_sram.u_macro/A_CLK late arrival 1.8179 ns outside sram's window 1.450 to 1.800 ns

The same build with the SRAM lead raised to 0.60 ns in a copy of the
targets, the typical corner's sink slew lowered to 0.160 ns, and an offset
record naming a group without sinks, each failed:

::

   FAIL func slow: SRAM u_ratio_band.g_sram[2].u_sram.u_macro (RM_IHPSG13_1P_1024x64_c2_bm_bist) leads its 64 read-data flops on core_clk by 0.5834 ns (2.2977 less 1.7144), under 0.600 ns
   FAIL func typ: core_clk sink clock pin u_ratio_band.g_sram[2].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist) slew 0.1690 ns over 0.160 ns
   FAIL func slow: core_clk group launch of an offset target has no sink; clock_groups in the variant's settings names no such group, or it takes no sink

A target line with a space in place of a tab failed as unparsed, on release
1.2's layout, where the check was first run:

::

   FAIL unparsed line 35 of build/clock_check_dev/bad_targets.tsv: 'insertion\tcore_clk\tregister\tslow\t2.14\t2.41 0.24'

TopMetal2 spacing. ``make topmetal2-selftest`` writes three small layouts
and checks each: two 6 um wide, 100 um long TopMetal2 lines 4 um apart fail
(one violation), 6 um apart pass, and 4 um apart over a 30 um run pass.

::

   topmetal2 self test: FAIL, PASS, PASS as expected

Grade constraints against the released ones. A copy of the grade's
constraints with the setup uncertainty of ``core_clk`` at 0.20 ns failed
the comparison that ``make grade-sdc`` makes, which allows only the period
and the crossing bound to differ:

::

   < set_clock_uncertainty -setup 0.27 [get_clocks core_clk]
   > set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
   - /tmp/sdcbad/lines.diff differ: byte 60, line 3

CI
==

``.ci/run`` now also builds the grade's layout through detailed routing
with ``signoff run --early`` on its placed design, its floorplan and scan
check, its layout check and the equivalence of both its netlists with the
RTL, and checks its constraints against the released ones. In fresh clones
with an empty HOME it passed in 28 minutes 45 seconds at commit 106d6bf,
beside this run's sign-off, and in 27 minutes 44 seconds at commit 9d05c16
on an idle machine, with three make jobs. With four jobs (commit b448c62),
which let the grade's layout build beside the compact one, it passed in
23 minutes 25 seconds on an idle machine and wrote 13 GB, and again in
22 minutes 25 seconds at commit 36d8c1a, after which only documents
changed. Every run
rebuilt the final DEFs of 1.0, 1.1 and 1.2 byte for byte those of r08,
r10 and r12 (007c7349..., a3fdffdb..., 23d88378...) and the grade's that
of this run (6e1f30cd...).

Not checked
===========

DRC left the density rules out, as for the earlier releases, and the
release run left the kit's extra rules out, which the record run ran. The
final north-east gap stands over the 82% bar that the floorplan check
holds placed regions to, and global routing exceeds the adjusted capacity
by 149 tracks at the first route and 259 after the routing stage's repairs
(design review, Revision 1.3 review, G7 and G8). The clock check reads
nominal arrivals without OCV; the derated reads are sign-off's setup and
hold.
