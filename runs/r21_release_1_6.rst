==========================================
Run r21: release 1.6
==========================================

.. sectnum::

Run
===

Run r21 is the release run of revision 1.6, the memory built-in self-test
of the twelve SRAMs in a new layout of the 125 MHz grade. A fresh clone of
commit 9c42089 was given an empty build folder, and the following commands
ran in it, one after the other, on eight threads for the layout stages.

::

   make blank
   make mbist-signoff-record
   signoff run signoff/darling_oxi_mbist.toml --release --out build/signoff/mbist/release
   make -k mbist-topmetal2-check mbist-equivalence
   make mbist-views

``make blank`` built releases 1.3, 1.4 and 1.5. The clone was then brought
to commit 9c42089, which adds the testbench and changes no input of those
layouts. ``make mbist-signoff-record`` patched the sources with release
1.1's, 1.5's and revision 1.6's patches, made the 8.0 ns case set, laid out
the patched RTL, added the spares, ran the whole sign-off with
``--record`` and then the own checks. The sign-off took 90 minutes, DRC
with the kit's extra rules ending last at 5,383 s. Its 17 figures were
committed to ``runs/signoff.csv`` (commit 5a3f8e4), which the clone took
before the release run. The final DEF of 1.6 equals the work tree's build
of the same commit's layout inputs.

=============== ================================================================== =================
Layout          sha256 of the final DEF                                            Same as
=============== ================================================================== =================
Revision 1.3    6e1f30cdb6a1bcc89a286620d88aa7549c087e3972ee173c633831dbc7e88e3a   run r15
Revision 1.4    7211bbee4f89c425882514bc16e7231aafb14635b28636a78c14ae15413f6f1e   run r17
Revision 1.5    96c59c57e6543717a55a1c94debe0db165cb76bd0c43a40f3a64aeb3249922ab   run r19
Revision 1.6    3c97a3f6d6a1f28f5fc9060de9329c97f048ab872c86e28effb9ab241526e464   work tree
=============== ================================================================== =================

Sign-off
========

The record run gave the following verdict.

::

   PASS  frozen       4 of 4 items passed, 1412 s
   PASS  power        4 of 4 items passed, 1572 s
   PASS  routing      6 of 6 items passed, 2144 s
   PASS  ir           2 of 2 items passed, 2562 s
   PASS  rtl          7 of 7 items passed, 2700 s
   PASS  lvs          11 of 11 items passed, 2840 s
   PASS  drc          3 of 3 items passed, 5383 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS darling_oxi_mbist: 30 passed; not applicable: rebuilt, levels, faults, record

The release run then gave the following verdict. It leaves the kit's
extra DRC rules out, as the release runs of 1.2 to 1.5 did, and the record
run ran them.

::

   PASS  drc          3 of 3 items passed, 2312 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS darling_oxi_mbist: 31 passed; not applicable: rebuilt, levels, faults

The frozen check against 1.5's final DEF kept the ports, pins, pin order
and outline with 0 changes. The equivalence checks passed against the
synthesized netlist (102,639 cells, 20,163 registers) and against the
patched RTL. The bench ran all ten runs, and the figures of the workload
and test runs are 39,504 cycles of latency, 960 beats a line, and the test
from 347,820 to 675,612 ns (40,974 cycles of 8.0 ns). Coverage reached
98.6% of the lines and 97.7% of the branches, and the mutants 26 of 30 and
19 of 20.

The following table gives the slack of every mode and corner.

====== ============== ============ ============ ============ ============
Mode   Corner         Setup        Hold         Recovery     Removal
====== ============== ============ ============ ============ ============
func   slow           +0.278 ns    +0.241 ns    +2.489 ns    +1.030 ns
func   typical        +1.389 ns    +0.123 ns    +4.528 ns    +0.597 ns
func   fast           +1.792 ns    +0.040 ns    +5.714 ns    +0.362 ns
shift  slow           +7.495 ns    +0.242 ns    +3.703 ns    not reported
shift  typical        +8.068 ns    +0.123 ns    +5.772 ns    not reported
shift  fast           +8.400 ns    +0.040 ns    +6.967 ns    not reported
====== ============== ============ ============ ============ ============

The worst setup path is green SRAM 0's read of bit 59 into its read-data
flop, and the worst hold the write data of green SRAM 1 at the fast corner.
Power at the typical corner is 78.79 mW on the workload (SRAMs 11.6 mW,
clock 13.5 mW, leakage 37.1 uW), and the static drop 0.126% (1.51 mV).
Wire is 7,660,922 um on 122,497 signal nets, with 0 router violations.

Test power
==========

``make mbist-test-power`` was not run in the clone. The same
configuration (``signoff/darling_oxi_mbist_test.toml``) ran in the work
tree at commit 6056518 on the final DEF above (sha256 3c97a3f6...), with
the power window from the bench's FIGURE lines:

::

   PASS  power        4 of 4 items passed, 884 s
           note: activity is counted from 347820 to 675612 ns of the run's 1.1928e+06
   PASS  ir           2 of 2 items passed, 1969 s
   figures: power_mw=231.06

The test draws 231.1 mW, of which the SRAMs take 140.0 mW, the clock tree
15.8 mW and leakage 37.4 uW, and the static drop is 0.116% (1.39 mV).
Video goes on through that run, so the video path's power is included.

Own checks
==========

``make mbist-signoff-record`` ran the own checks after the sign-off, and
they stopped at the clock check by group, whose misses are listed below.
``make -k mbist-topmetal2-check mbist-equivalence`` then ran the two that
follow it. The following table gives each.

=========================================== ==========================================================
Check                                       Result
=========================================== ==========================================================
Floorplan and scan, placed, memory test     pass but for 3 listed density misses: centre 83.0%,
bars                                        south-west 82.4%, north-east 82.6% against 82%
Floorplan and scan, final                   pass; regions reported (86.6%, 88.6%, 85.9%)
Scan shift                                  16 chains, 20,163 flops, 114 spare flops on no chain,
                                            every marker after exactly its chain length
Four-state reset                            RTL, synthesized and final netlists pass
Layout, flow's own reports                  setup and hold WNS met, 0 router markers
Spare check with its reach                  pass: 114 groups, 2,850 spares, 0 shut in, farthest
                                            register 200.0 um (bar 200 um)
Clock check by group                        fail: ``lane_first`` from 2.277 ns (window 2.300 ns)
                                            and register spread 0.303 ns (0.300 ns) at the slow
                                            corner, in both modes; the SRAM group's 26 clock pins,
                                            the 13 test clock pins among them, pass at every corner
TopMetal2 spacing                           pass, no TopMetal2 shapes
Equivalence, synthesized and final          pass (51 s and 243 s)
=========================================== ==========================================================

Views
=====

``make mbist-views`` wrote the GDS, LEF, Liberty at the slow and fast
corners, netlist, SPEF at three corners and the SDC of each mode, and read
them back in a fresh timing session, one mode and corner a session:

::

   mode   corner        setup    sign-off  diff ps          hold    sign-off  diff ps
   func   slow         0.2778      0.2778   +0.000        0.2414      0.2414   +0.000
   func   fast         1.7918      1.7924   -0.649        0.0401      0.0401   +0.000
   shift  slow         3.7029      3.7029   +0.000        0.2418      0.2418   +0.000
   shift  fast         6.9669      6.9669   +0.001        0.0401      0.0401   +0.000
   FAIL setup func fast: 1.791786 against sign-off's 1.792435 ns

The func fast setup is an input path from ``scan_in[1]``, whose budget the
hand-off SDC counts from one reference pin for both corners; release 1.5
missed the same bar by 0.617 ps. It stays a listed miss. The target stopped
at that failure, so its last two steps ran by hand: the spare map was
copied beside the views and read back against the hand-off netlist (2,850
spares in the map and in the netlist, PASS).

CI
==

CI ran in two clean clones with an empty HOME. At commit c425d09, with
all seven layouts, it passed in 42 min 36 s beside the release run, and
every final DEF equalled its release run's (1.0 007c7349..., 1.1
a3fdffdb..., 1.2 23d88378..., 1.3 to 1.6 as above). At commit 8fbf921,
with the layouts of 1.3 to 1.6 alone, it passed in 27 min 28 s, the
release run ending in its first six minutes, with the same four DEFs.
