==========================================
Run r19: release 1.5
==========================================

.. sectnum::

Run
===

Run r19 is the release run of revision 1.5, overlay blanking made in the
metal layers alone on release 1.4's spares. A fresh clone of commit
d004276 was given an empty build folder, and the following commands ran in
it, one after the other, on eight threads for the layout stages.

::

   make blank-signoff-record
   signoff run signoff/darling_oxi_blank.toml --release --out build/signoff/blank/release
   make blank-views

``make blank-signoff-record`` patched the sources with release 1.1's and
revision 1.5's patches, made the 8.0 ns case set, built the grade's layout
(1.3) and the spare layout (1.4), synthesized the patched RTL, ran the
metal-only stage on 1.4's routed database, ran the whole sign-off with
``--record`` and then the own checks of the changed layout. It took 65
minutes, of which the sign-off took 49 (DRC with the kit's extra rules
ending last at 2,920 s), while a CI run went on in another clone for the
first 24. An earlier clone of commit 0c675a6 stopped in the sign-off's
gate-level check because no target made the patched RTL's synthesized
netlist, which the work tree held from before; commit d004276 made it a
prerequisite. All three final DEFs equal the work tree's builds.

=============== ================================================================== =================
Layout          sha256 of the final DEF                                            Same as
=============== ================================================================== =================
Revision 1.3    6e1f30cdb6a1bcc89a286620d88aa7549c087e3972ee173c633831dbc7e88e3a   run r15
Revision 1.4    7211bbee4f89c425882514bc16e7231aafb14635b28636a78c14ae15413f6f1e   run r17
Revision 1.5    96c59c57e6543717a55a1c94debe0db165cb76bd0c43a40f3a64aeb3249922ab   trial b5 (r18),
                                                                                   work tree
=============== ================================================================== =================

Sign-off
========

The record run gave the following verdict.

::

   PASS  frozen       5 of 5 items passed, 600 s
   PASS  power        4 of 4 items passed, 678 s
   PASS  routing      6 of 6 items passed, 954 s
   PASS  rtl          6 of 6 items passed, 985 s
   PASS  lvs          11 of 11 items passed, 1281 s
   PASS  drc          3 of 3 items passed, 2920 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS darling_oxi_blank: 30 passed; not applicable: rebuilt, levels, faults, record

The release run then gave the following verdict; it leaves the kit's extra
DRC rules out, as the release runs of 1.2 to 1.4 did, and the record run
ran them.

::

   PASS  drc          3 of 3 items passed, 1217 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS darling_oxi_blank: 31 passed; not applicable: rebuilt, levels, faults

The frozen check against 1.4's final DEF kept base layers, ports, pins, pin
order and outline, with no entry under ``except``: 0 cells added, removed,
resized or moved, and 28 nets rerouted, the changed nets of the stage. The
equivalence checks passed against the resynthesized patched RTL (98,966
cells, 18,997 registers) and against the patched RTL.

The following table gives the slack of every mode and corner against
release 1.4. The 1.4 column comes from sign-off's timing of 1.4's final DEF
in the work tree (``make blank-timing``, the same DEF as run r17).

====== ============== ============ ============ ============ ============
Mode   Corner         Setup, 1.4   Setup, 1.5   Hold, 1.4    Hold, 1.5
====== ============== ============ ============ ============ ============
func   slow           +0.302 ns    +0.302 ns    +0.246 ns    +0.246 ns
func   typical        +1.496 ns    +1.495 ns    +0.145 ns    +0.145 ns
func   fast           +1.968 ns    +1.968 ns    +0.050 ns    +0.050 ns
shift  slow           +2.998 ns    +2.998 ns    +0.246 ns    +0.246 ns
shift  typical        +5.321 ns    +5.321 ns    +0.145 ns    +0.145 ns
shift  fast           +6.623 ns    +6.623 ns    +0.050 ns    +0.050 ns
====== ============== ============ ============ ============ ============

No worst path of any mode and corner passes through the change. At the
typical and fast corners the worst setup is the output path of
``scan_out[8]`` from a green band capture register, 1 ps and 0.4 ps less
than in 1.4, since the port budget is timed against a register near the
clock's mean arrival, which the new sink moves. Record r17 gave 1.4's
typical and fast setup as +1.548 and +2.003 ns; sign-off's timing of the
same final DEF gives +1.496 and +1.968 ns, as for 1.3 in r15, so r17's two
figures are taken as misread. Power is 70.968 mW with 36.1 uW of leakage
(1.4: 70.965 mW and 36.1 uW), and the static drop 0.074% (0.88 mV) as in
1.4.

Own checks
==========

``make blank-own-checks`` ran the flow's own checks on the changed layout
(scan shift, four-state reset, layout, final and clock reports, targets),
the floorplan and scan check of the final DEF with the used flop, the spare
check with the used and shut-in spares, the clock check by sink group, the
TopMetal2 check, equivalence with the patched RTL and the mask change list.
Every one passed.

::

   chains grew by 1 flops for 1 used spare flops
   scan check: 16 chains, 18997 flops, 112 spare flops on no chain, every marker after
     exactly its chain length, every later bit as shifted in
   RESET CHECK PASS: 1 sample in reset, 1500 core and 676 pclk samples after it, 6 transfers
   PASS clock_groups  every sink within its group's window, every offset, clock-tree and sink
     slew and SRAM lead within its target
   equivalence synth: passed in 17 s
   equivalence final: passed in 115 s

The spare check reports the reach of what is left and does not judge it:

::

   used                  8        0
   groups                     113, 68 complete (a group counts while it holds a free spare
     of each type; 8 spares used in g000, g058, g076, 177 shut in by the wiring)
   largest distance           517.9 um (bar 200 um)
   NOTE reach: registers beyond 200 um of a complete group: 3635, the farthest
     u_ratio_band.g_sram[2].captured_q[33]$_DFF_P_ at 517.9 um, the plan's bar for a layout
     whose spares are all free not judged here
   PASS

The mask change list of 1.4's GDS against 1.5's:

::

   Via1.drawing          19/0     metal  both      differs
   Metal2.drawing        10/0     metal  both      differs
   Via2.drawing          29/0     metal  both      differs
   Metal3.drawing        30/0     metal  both      differs
   Via3.drawing          49/0     metal  both      differs
   Metal4.drawing        50/0     metal  both      differs
   Via4.drawing          66/0     metal  both      differs
   Metal5.drawing        67/0     metal  both      differs
   differ       0 base and 8 metal or via layers of 34
   PASS

Its self test (``make mask-diff-selftest``, in CI) moves one XOR2 of a lane
by a site in a copy of 1.4's GDS and fails on Activ, GatPoly, Cont and pSD,
then passes the GDS against itself.

Hand-off views
==============

``make blank-views`` wrote GDS, LEF, Liberty at the slow and fast corners,
the final netlist, SPEF of each corner and the SDC of each mode to
``build/blank/views``, with the mask change list and the updated spare map
beside them, and read them back. The hand-off SDC of each mode, alone with
the netlist and SPEF in OpenSTA, gives sign-off's worst setup and hold
within 0.5 ps at every mode and corner but one, which fails the check:

::

   mode   corner        setup    sign-off  diff ps          hold    sign-off  diff ps
   func   slow         0.3021      0.3021   +0.001        0.2460      0.2460   +0.000
   func   fast         1.9673      1.9679   -0.617        0.0497      0.0497   +0.000
   shift  slow         2.9984      2.9984   +0.001        0.2460      0.2460   +0.000
   shift  fast         6.6229      6.6229   +0.000        0.0497      0.0497   +0.000
   FAIL setup func fast: 1.967256 against sign-off's 1.967873 ns

The figure is the output path of ``scan_out[8]``, whose budget counts from
the clock's mean arrival. Sign-off times each corner in a session of its
own and takes the register nearest that corner's mean, while the hand-off
SDC can name one reference pin for both corners; the register nearest the
mean at both corners at once lies 0.617 ps from the fast corner's mean
(1.4: 0.417 ps, with one sink fewer). The miss stays listed in the release
notes (Release 1.5, Limitations); no other figure moved. Because the ``make blank-views`` recipe stops at the
failed check, the rest of it was run by hand in the same clone: the LEF
and Liberty read-back (``scripts/check_views.py``, PASS), the spare check
that writes the updated spare map, the copies of the map and the mask
change list into the views, and the map's read-back against the hand-off
netlist (2,825 spares, PASS).

The LEF is 1.4's: 3,072 x 2,048 um, 190 signal pins on 1.2's spans and
order, 84 TopMetal1 straps of each net and nothing on TopMetal2. The
Liberty models keep 1.4's margins: the smallest late margin is 1.547 ns on
the overlay outputs at the slow corner, and the smallest early margins at
the fast corner are 0.174 ns on the APB scan input and 0.200 ns on the core
scan inputs. The spare map marks 2,640 spares free, 8 used and 177 shut.

Before and after
================

The following table compares the release with trial b4 of record r18, the
build that the design review worked on, and with release 1.4.

=================================== ============== ============== ==============
Figure                              Release 1.4    Trial b4       Release 1.5
=================================== ============== ============== ==============
Setup, func, slow corner            +0.302 ns      +0.275 ns      +0.302 ns
Worst setup through the change      +1.501 ns      +0.275 ns      +0.636 ns
Hold, func, fast corner             +0.0497 ns     +0.0497 ns     +0.0497 ns
Groups the patch used               -              5 and g076,    g000, g076,
                                                   g058           g058
Wire on the changed nets            2,815 um       6,034 um       5,540 um
Changed nets                        -              29             28
=================================== ============== ============== ==============

Not checked
===========

DRC density was not checked. The release run leaves the kit's extra DRC
rules out, as the release runs of 1.2 to 1.4 did, and the record run ran
them. The shut-in test of spare outputs was tried against the router only
on the two outputs that stopped trials b1 and b2 (design review B2).
