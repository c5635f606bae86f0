==========================================
Run r17: release 1.4
==========================================

.. sectnum::

Run
===

Run r17 is the release run of revision 1.4, the 125 MHz grade with spare
cells. A fresh clone of commit 9c15500 was given an empty build folder, and
the following commands ran in it, one after the other, on eight threads
for the layout stages.

::

   make spare-signoff-record
   signoff run signoff/darling_oxi_spare.toml --release --out build/signoff/spare/release
   make spare-views

``make spare-signoff-record`` patched release 1.1's sources, made the
grade's case set and design description, built the grade's layout from
synthesis at 8.0 ns to GDS, planned the spare groups on its final DEF, ran
the spare stage on its routed database and finished the spare layout, ran
the whole sign-off with ``--record`` and then the own checks of the spare
layout. The whole sign-off took 54 minutes, DRC with the kit's extra rules
ending last at 3,215 s, while a CI run went on in another clone for part of
it. Both final DEFs equal the work tree's builds of the same scripts.

=============== ================================================================== =================
Layout          sha256 of the final DEF                                            Same as
=============== ================================================================== =================
Revision 1.3    6e1f30cdb6a1bcc89a286620d88aa7549c087e3972ee173c633831dbc7e88e3a   run r15
Revision 1.4    7211bbee4f89c425882514bc16e7231aafb14635b28636a78c14ae15413f6f1e   trial t2 (r16),
                                                                                   work tree
=============== ================================================================== =================

Sign-off
========

The record run gave the following verdict.

::

   PASS  frozen       7 of 7 items passed, 770 s
           note: clock_tree: frozen.except allows 113 changes
   PASS  routing      6 of 6 items passed, 1216 s
   PASS  lvs          11 of 11 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 3215 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS darling_oxi_spare: 30 passed; not applicable: rebuilt, levels, faults, record

The release run then gave the following verdict; it leaves the kit's extra
DRC rules out, as the release runs of 1.2 and 1.3 did, and the record run
ran them.

::

   PASS  drc          3 of 3 items passed, 1259 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS darling_oxi_spare: 31 passed; not applicable: rebuilt, levels, faults

The frozen check against 1.3's final DEF found no change of placement,
clock tree, ports, pins, pin order or outline, beside the 113 spare flops
that the clock tree item counts as added. Its figures are 2,825 cells added,
none removed, resized or moved, and 1,375 nets rerouted: the 678 tie nets
and 697 nets whose wires the router moved beside them.

The following table gives the slack of every mode and corner against
release 1.3. Shift mode's worst setup-type check is the recovery of the
core reset pin, as in 1.3, whose record gave it as shift setup.

====== ============== ============ ============ ============ ============
Mode   Corner         Setup, 1.3   Setup, 1.4   Hold, 1.3    Hold, 1.4
====== ============== ============ ============ ============ ============
func   slow           +0.296 ns    +0.302 ns    +0.244 ns    +0.246 ns
func   typical        +1.496 ns    +1.548 ns    +0.145 ns    +0.145 ns
func   fast           +1.968 ns    +2.003 ns    +0.050 ns    +0.050 ns
shift  slow           +2.998 ns    +2.998 ns    +0.244 ns    +0.246 ns
shift  typical        +5.321 ns    +5.321 ns    +0.145 ns    +0.145 ns
shift  fast           +6.623 ns    +6.623 ns    +0.050 ns    +0.050 ns
====== ============== ============ ============ ============ ============

The fast-corner hold is +0.049705 ns in 1.3 and +0.049711 ns in 1.4, on
the same scan path between two window registers.

Release 1.3 again
=================

Record r15 gave neither 1.3's leakage nor its shift-mode data setup. The
sign-off command's power and slack checks were run again on 1.3's final
layout (``signoff run signoff/darling_oxi_125.toml --only power`` and
``--only slack``, the work tree's build, same DEF): power 70.949 mW with
35.7 uW of leakage, setup +0.296 ns and hold +0.049705 ns as in r15, and
shift data setup +7.294 ns at the slow corner. Release 1.4 has 36.1 uW of
leakage, 0.40 uW more, where the library's figures for the spares give
0.43 uW.

Own checks
==========

``make spare-own-checks`` ran the flow's own checks on the spare layout
(scan shift, four-state reset, layout, final and clock reports, targets),
the spare check, the floorplan and scan check of the final DEF, the clock
check by sink group, the TopMetal2 check and equivalence. Every one passed.

::

   scan check: 16 chains, 18996 flops, 113 spare flops on no chain, every marker after
     exactly its chain length, every later bit as shifted in
   RESET CHECK PASS: 1 sample in reset, 1500 core and 676 pclk samples after it, 6 transfers
   PASS clock_groups  every sink within its group's window, every offset, clock-tree and sink
     slew and SRAM lead within its target
   equivalence final: passed in 96 s

The spare check's report:

::

   groups                     113, 113 complete
   tie nets                   678, largest fanout 8
   registers                  18996
   largest distance           199.9 um (bar 200 um)
   95th-percentile distance   175.5 um
   median distance            114.5 um
   spare area                 33214.4 um2
   spare share                1.56% (bar 2.00%)
   PASS

The floorplan and scan check of the final DEF reports the final densities
and notes three regions over the 82% placement bar:

::

   centre              2215183      1833440        82.8%
   south-west            34213        29161        85.2%
   north-east           284725       238748        83.9%
   spare flops         113 on no chain, 0 on a chain, 0 used
   NOTE north-east is 83.9% full, over the placement density of 82%, a placement bar not
     judged on a final layout

After the design review (Revision 1.4 review, S3 and S4), the spare check
gained the hook-up nets of each spare flop in the spare map, and the
floorplan check the list of used spares; the layout scripts did not
change. The same clone, moved to commit e4c3812, ran ``make
spare-own-checks`` and ``make spare-views`` again: the spare layout rebuilt
to the same final DEF (7211bbee...), and every own check passed again. The
spare check's new table gives, for the 113 spare flops, the nearest net of
each kind with fewer than eight loads, from the flop's pin to the nearest
pin of the net:

::

   net                 nets   room   median     95th      max  within 100 um
   core_clk net         418    248     38.4    306.3    508.3             84
   pclk net              16      8   2274.7   3731.8   4215.1              3
   core_clk leaf        236     66    159.0    558.3    757.4             39
   core reset net       716    405    238.3   1155.5   1604.2             44
   APB reset net          6      2   2273.2   3730.5   4213.6              3
   scan enable net     3223   1689     14.3     61.4    390.4            109

The "core_clk leaf" row counts the ungated leaves that clock registers
only, which a used flop takes. The hook-up tracing was seen to fail, with a
``FAIL hook-up:`` line and no map, on edited copies of the final DEF (a
missing port, a missing reset synchronizer, a dangling net, a net with two
drivers, a clock net on neither tree) and with the room limit lowered; those
cases are not part of the self test, which covers the four faults of the
spare check named in the release notes (Release 1.4, Build and checks).

Hand-off views
==============

``make spare-views`` wrote GDS, LEF, Liberty at the slow and fast corners,
the final netlist, SPEF of each corner and the SDC of each mode to
``build/spare/views``, with the spare map beside them, and read them back.
The hand-off SDC of each mode, alone with the netlist and SPEF in OpenSTA,
gives sign-off's worst setup and hold within 0.417 ps at every mode and
corner:

::

   mode   corner        setup    sign-off  diff ps          hold    sign-off  diff ps
   func   slow         0.3021      0.3021   +0.000        0.2460      0.2460   +0.000
   func   fast         1.9679      1.9683   -0.417        0.0497      0.0497   +0.000
   shift  slow         2.9982      2.9982   +0.000        0.2460      0.2460   +0.000
   shift  fast         6.6229      6.6229   +0.001        0.0497      0.0497   +0.000
   PASS views_timing  every figure agrees with sign-off's

The LEF is 1.3's: 3,072 x 2,048 um, 190 signal pins on 1.2's spans and
order, 84 TopMetal1 straps of each net and nothing on TopMetal2. The
Liberty models keep 1.3's arcs; their smallest late margin is 1.547 ns on
the overlay outputs at the slow corner (1.3: 1.546 ns), and the smallest
early margins at the fast corner are 0.174 ns on the APB scan input and
0.199 ns on the core scan inputs, as in 1.3. The spare map holds the 2,825
spares of the hand-off netlist, each of the same type there
(``scripts/check_spare_map.py``; it failed on a map cut to 100 lines).

Before and after
================

The following table compares release 1.4 with release 1.3.

====================================== ======================= =======================
Figure                                 Release 1.3 (r15)       Release 1.4 (r17)
====================================== ======================= =======================
Setup WNS, func, slow                  +0.296 ns               +0.302 ns
Hold WNS, fast                         +0.0497 ns              +0.0497 ns
Power, typical corner, workload        70.949 mW               70.965 mW
Leakage, typical corner                35.7 uW                 36.1 uW
Static IR drop, VDD                    0.074% (0.88 mV)        0.074% (0.88 mV)
Cells placed, cell area                116,552, 2,129,108 um2  119,377, 2,162,322 um2
Routed wire                            7,100,211 um            7,127,620 um
Final rows filled                      78.1%                   79.4%
Centre, north-east, south-west         81.7%, 82.4%, 79.9%     82.8%, 83.9%, 85.2%
Clock slew, typical corner             136 ps                  136 ps
Register spread, slow                  0.272 ns                0.272 ns
Port register skew, slow               0.119 ns                0.118 ns
Router markers, DRC markers            0, 0                    0, 0
====================================== ======================= =======================

Global route afresh
===================

The spare stage routes only the tie nets, so it gives no global route
figure of its own. ``make spare-congestion`` (commit 04c9890, run in the
work tree on the same final layouts) removed the wires of each layout's
routed database and routed it globally afresh with the flow's router,
layers and adjustments, on eight threads:

::

   1.3:  [INFO GRT-9010] 405 gcell edges exceed the adjusted capacity by 496 tracks; all have free tracks.
   1.4:  [INFO GRT-9010] 154 gcell edges exceed the adjusted capacity by 164 tracks; all have free tracks.

By the centres of the marked gcells, the north-east gap holds 94 and 115
tracks of it, the east pair's channel 372 and 15, the centre 12 and 12.
The east channel's swing, with no spare beside most of its marked gcells,
shows how far one such route moves with a small change; the gap's 21
tracks more stand where 14 groups were added.

What was not checked
====================

DRC density was not checked, as in every release. The
metal-only change stage that will use the spares is planned and not built,
so no patch was routed or signed off on this layout.
