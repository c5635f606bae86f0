=========================================
Darling-OXI revision 1.7 power plan
=========================================

.. sectnum::

Scope
=====

Revision 1.7 lowers the workload power of the 125 MHz grade with the
memory test (release 1.6) and lays the grade out afresh. It is a drop-in
replacement for release 1.6: the function is 1.6's cycle for cycle at every
port and at every register of the register map (Darling-OXI interface
specification, Register map and Memory test), with the same memory test
schedule of 40,974 cycles, the same latency of 39,504 cycles, 960 beats a
line and 24 lanes. The ports, pins, pin order and outline are 1.6's, the
SRAMs stand where release 1.3 put them, and nothing is drawn on
TopMetal2.

The target is a workload power of at most 67.0 mW at the typical corner
from sign-off's power check on the same workload as run r21, whose figure
was 78.79 mW: 11.8 mW, or 15%, lower. Setup at 8.0 ns at the slow corner
with 5% OCV and 270 ps of uncertainty, hold at both corners, the port
budgets and the 3% static drop are held.

"Register" in this plan means a register of the register map unless it
says flop. Internal flops that no port or register reads may hold a stale
value where 1.6's flop took one that nobody used (section Data held
still); every port and every register keeps 1.6's value in every cycle.

Where the power goes
====================

The breakdown below is sign-off's per-instance power report of run r21
(typical corner, the bench's default video run of 944,372 ns) with the
activity that the check computed it from, summed by
``scripts/power_breakdown.py`` (record r22). A flop's internal power is
split between its clock pin and its data by a least-squares fit over all
20,277 flops of power against clock, data and scan-data toggle rates:
4.91 uW for a clock edge every cycle, 6.75 uW for a data toggle every
cycle and 7.21 uW for a scan-data toggle every cycle. The split is an
estimate; the totals are sign-off's.

==================== ======= ======
Kind                 mW      Share
==================== ======= ======
Clock tree            13.49  17.1%
Flop clock pins       23.48  29.8%
Flop data             12.28  15.6%
Repair buffers         6.21   7.9%
Other combinational   11.74  14.9%
SRAMs                 11.55  14.7%
Leakage                0.04   0.0%
Total                 78.79
==================== ======= ======

By unit, with the mean fraction of cycles in which the unit's flops take a
clock edge (load). Clock tree and repair buffers carry no unit in their
names and are counted apart.

============================== ====== ===== ======= ==========================
Unit                           Flops  Load  mW      Largest part
============================== ====== ===== ======= ==========================
Clock tree, repair buffers      -      -    18.72   leaf buffers 7.80 mW
``u_search.g_lane[*]``          1,296  0.48 14.90   adders 9.07 mW
``u_search.u_window``           8,944  0.12 12.06   flops 10.80 mW
Memory test (collars, stages,   1,166  1.00  6.25   clock pins 5.73 mW
sequencer)
``u_green_band``                  383  0.22  4.87   SRAMs 4.12 mW
``u_smooth``                      268  0.93  3.94   line store 2.31 mW
``u_nb_band``                     389  0.23  3.58   SRAMs 2.80 mW
``u_ratio_band``                  379  0.19  2.94   SRAMs 2.32 mW
``u_ratio``                     1,036  0.35  2.67   clock pins 1.74 mW
``u_ingress``                     569  0.38  2.07
``u_search.u_min_select``         219  1.00  1.57   clock pins 1.04 mW
``u_search.u_block``            1,152  0.06  1.15
Rest                                         4.30
============================== ====== ===== ======= ==========================

Three readings set the plan.

* 2,892 flops sit on ungated clocks. They draw 16.1 mW, about 5.6 uW each
  whatever their data does, and their 502 leaf buffers, which switch every
  cycle, another 5.3 mW. The 17,385 gated flops draw 19.7 mW. An ungated
  flop with a leaf share therefore costs about 7.4 uW; a clock gate about
  2.2 uW (444 ``sg13g2_slgcp_1`` draw 0.98 mW).
* 1,166 of the ungated flops are the memory test's. In the workload no test
  runs and their data is still (data toggle rate 0), so their 6.2 mW and
  about 2.1 mW of leaves buy nothing.
* The other 1,726 ungated flops are functional pipeline flops: the SRAM
  return pipes (192), the minimum search stages (126), the ratio products
  (about 150), the smoothing stages (about 100), the bands' address flops
  (110), the output register ``m_ov_tdata`` (32) and the colour register
  (24), the APB core copies and others. Their data toggles in 6 to 20% of
  cycles.

Release 1.6 added 7.8 mW to release 1.5's 70.97 mW: the memory test's
flops and leaves (about 8.3 mW by the figures above, of which the workload
pays all) and the repair of a margin of 30% under the slew and capacitance
limits in the whole design (design review, Revision 1.6 review, M1).

Measures
========

Each measure gives its estimated saving against r21, its cost in timing,
area and test, and whether it is taken. The estimates use the figures of
the breakdown; sign-off's power check on the new layout gives the result.

Memory test clocks gated while no test runs
-------------------------------------------

Every memory test flop moves behind a clock gate of the project's wrapper
(``oxi_clock_gate``, an ``sg13g2_slgcp_1`` whose scan input takes
``scan_en``). A gate's enable comes from flops next to it, so no wire runs
from the sequencer to the far collars. A collar's gate opens while a
command bit arrives or a read is in flight in it; a stage's while a
command or result enters or leaves it; the sequencer's from ``START``
until the last result is in.

* Saving: 5.7 mW of clock pins and about 2.1 mW of leaves, less about
  0.1 mW for some 30 gates: about 7.7 mW.
* Timing: each enable is a few gates from local flops; the gate's clock
  arrives about a leaf's delay early, so the enable has about 7 ns at the
  slow corner.
* Area: some 30 gates, about 900 um2, and fewer leaf buffers.
* Test: scan shift passes through every gate on ``scan_en``. The locked
  bench's memory test runs, the fault bench's 40 cases and a bench
  assertion that each gate stays shut while no test runs cover it.

Functional flops with a known load condition
--------------------------------------------

Ungated functional flops whose load condition is already in the RTL (a
valid bit, a write enable, a stage's enable that synthesis built as a
multiplexer) go behind a gate on that condition. A flop that drives a port
or holds a register is gated only where its data input equals its output
whenever the gate is shut, so that it holds exactly 1.6's value. A group
whose condition is true in most cycles keeps its free clock: it would pay
a gate for little.

* Saving: up to 1,726 x 7.4 uW = 12.8 mW at a load of zero; with the
  groups' loads of 0.1 to 0.4, about 4 mW.
* Timing, area and test as for the memory test's gates.

Data held still
---------------

A flop that loads values that nobody reads, such as a pipeline stage in
blanking, may be gated by its valid bit and hold a stale value. This is
allowed only where no port and no register can differ from 1.6 in any
cycle, which the lock-step comparison with 1.6 (section Verification)
shows over the locked bench's runs. The lanes' gate (load 0.48) and the
ratio path are read for such cycles.

Repair margin at its cause
--------------------------

Release 1.6's repair kept 30% under the slew and capacitance limits in the
whole design because sign-off's extraction read the new wires at the SRAMs'
pin edges up to 20% over the flow's estimate (Revision 1.6 review, M1).
Revision 1.7 keeps that margin on the nets at the SRAMs' pins and on the
compare and read-data nets at their edges, where the cause lies, and
repairs the rest of the design to the grade's own settings. A register
stage on the long hop would change the test's schedule and adds flops, so
it is not taken.

* Saving: part of the 6.21 mW of repair buffers; the placement trials
  measure it.
* Timing: none beyond 1.5's, whose repair had no margin.
* Area: fewer and smaller buffers.

SRAM enables only on accesses
-----------------------------

Left out. In r21 each SRAM's ``A_MEN`` is high in 6 to 13% of cycles, the
same share as its reads and writes, so the enables already follow the
accesses. The twelve SRAMs draw 11.55 mW.

Clock gates nearer the root, fewer buffer levels
------------------------------------------------

Gates with one enable (the window's 24 row gates, the bands' staging
gates) could become one gate each, higher in the tree, so that the trunk
below it rests with them. The trunk buffers that switch in every cycle draw
2.26 mW and the gates 0.98 mW, so this reaches at most about 1 mW, at the
cost of a new tree balance in a clock plan whose lane windows are tight
(release 1.6's clock check missed lanes 20 and 21 by 23 ps). Not taken in
this revision; the figure stands here.

Sizing down after routing
-------------------------

A scripted stage on the routed database sizes cells down on paths with
slack: repair buffers and logic cells, never the clock tree, the clock
gates, the flops, the SRAMs or the spares. It keeps the setup and hold
bars with a margin, reroutes only the nets whose pins moved, and reports
the power it recovered and the slack it spent.

* Saving: a share of the repair buffers' and logic's 18 mW; the stage's
  run on 1.6's routed database measures it.
* Timing: it spends slack, down to its margin.

Budget
======

======================================= ==========
Measure                                 Estimate
======================================= ==========
Memory test clocks gated                 -7.7 mW
Functional flops gated                   -4 mW
Repair margin at its cause               -1 mW
Sizing down after routing                -1 mW
Estimate for revision 1.7               about 65 mW
Target                                   67.0 mW
======================================= ==========

Memory test power and drop
==========================

Release 1.6 read the test's power (231.1 mW) and static drop (0.116%)
with video running, while the integration notes' test procedure stops
video before ``START``. Revision 1.7 measures both conditions with
sign-off's power and ir checks, each against the grid's plan of 150 mW.
A figure over the plan stays listed with the schedule that would bring it
within, as a change of function for a later revision.

The test's drop read lower than the workload's at three times the power.
The ir check's current files are read at the SRAMs' supply pins to tell
whether the SRAMs' current is in the figure; if it is not, the item stays
open with a reason that starts with 'tool:', and the project's own grid
check gives the drop with the SRAMs' current.

Verification
============

* The locked bench of release 1.6 runs unchanged on revision 1.7, and the
  fault bench's 40 cases give the outcome that they give on 1.6.
* A lock-step run compiles 1.6's RTL beside 1.7's under the locked bench's
  stimulus and compares every output port in every cycle; it fails on the
  first difference and is seen to fail on a broken copy.
* Assertions bound to the design check each new gate: an exactly gated
  flop's data input equals its output whenever the gate is shut, and each
  gate stays shut over a stretch where this plan says it is off, so that a
  mutant which holds an enable at 1 (power, not function) fails a run.
* Coverage and mutants run on the patched RTL; hand-planted mutants cover
  the new enables where the draw misses them.
* The equivalence check proves the synthesized and the final netlists
  equal to revision 1.7's RTL, and 1.7's RTL equal to 1.6's at the ports
  where it can.

Layout
======

The floorplan, macro places, placement rules of the memory test, spare
plan and clock plan are 1.6's. The changes are the repair margin (section
Repair margin at its cause) and the sizing stage after routing; the new
gates join the clock plan as the 444 gates of 1.6 do. Release 1.6's listed
misses are revisited in the new layout: the clock check's window of lanes
20 and 21 and its register spread, the three placed regions over 82%,
and the hand-off SDC's 0.649 ps at func fast, whose cause is traced.
