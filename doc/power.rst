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

Revision 1.7 is on hold and not signed off. Release 1.6.1 has since
repaired two defects of release 1.6's RTL, and revision 1.7 takes that
repair when it resumes, so its function is then 1.6.1's.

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
from the sequencer to the far collars. The sequencer's gate opens on
``start | busy_q``; a command stage's while a control bit enters or
leaves it; a result stage's while a fail flag at its input differs from
its output; a collar's while a command bit arrives, the memory enable is
set or a read is in flight (``read_1``, ``read_2``). Control, flags and
the failing address are gated exactly; the command data, the test pin
registers and the expected words may hold a stale value that nothing
reads (25 gates, 1,166 flops; the gate table is in the clock gate benches'
test plan, ``power/bench/README.rst``).

* Saving: 5.7 mW of clock pins and about 2.1 mW of leaves, less the gates;
  the benches' estimate over the measured duty (0% in the workload) is
  8.3 mW.
* Timing: the gate's clock arrives 0.36 to 0.48 ns before its flops'.
  In the first layout with the gates (trial t4 of record r23, sign-off's
  parasitics, slow corner) the sequencer's enable, which decodes ``START``
  from the APB core copies through the write data's fanout tree, keeps
  +1.883 ns, and the collars' enables, which come from the group command
  stages across the hop through drive-1 repair buffers, +2.295 ns; the 64
  new enables keep +1.883 to +6.432 ns of setup and at least +0.288 ns of
  hold at the fast corner (Revision 1.7 review).
* Area: 25 gates, about 750 um2, and fewer leaf buffers.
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

39 gates over 1,346 flops, with the duty measured in the workload run and
the saving estimated from the breakdown:

============================== ===== ===== =============== =========
Unit                           Gates Flops Duty            Estimate
============================== ===== ===== =============== =========
Search control, minimum search     6   310 0.7 to 50%      1.77 mW
Bands (SRAM pins, vector)         12   140 0.7 to 12.5%    1.07 mW
Ratio path (return pipes,         11   540 0.04 to 41%     2.91 mW
pixel stages, calibration)
Smoother                           2   138 41%, 0%         0.64 mW
APB copies, ``THRESHOLD``,         2    52 0.3%            0.35 mW
``BLANK``
Colour map                         2    69 1.4%, 39%       0.38 mW
Output register ``m_ov_*``         1    35 39%             0.17 mW
Ingress                            3    62 59%, 0.05%      0.31 mW
Total                             39 1,346                 7.60 mW
============================== ===== ===== =============== =========

Left on free clocks, with their figures: the smoother's horizontal filter
(93 flops, 0.55 mW; no flag marks its last six loads of a line), the
narrowband input registers (22 flops, 0.20 mW; the narrowband writer
takes its bytes by the timer, valid or not, so a gate would change what
is written), the output timer (26 flops, 0.13 mW, running in two thirds
of the workload) and 239 flops in groups of 65 uW or less.

Data held still
---------------

A flop that loads values that nobody reads, such as a pipeline stage in
blanking, may be gated by its valid bit and hold a stale value. This is
allowed only where no port and no register can differ from 1.6 in any
cycle, which the lock-step comparison with 1.6 (section Verification)
shows over the locked bench's runs. The held gates are those of the two
sections above. The lanes need no more: their inputs are the row-pair and
block-pair registers, which load only with ``pair_load`` (48% of cycles,
the lanes' own duty), so the lanes' 9.07 mW of adders is spent on
candidates that the search uses.

Repair margin at its cause
--------------------------

Release 1.6's repair kept 30% under the slew and capacitance limits in the
whole design because sign-off's extraction read the new wires at the SRAMs'
pin edges up to 20% over the flow's estimate (Revision 1.6 review, M1).
Trial t2 of record r23 kept that margin only on the nets at the SRAMs'
pins and on the read-data nets with their buffer trees (4,451 nets at
placement, a second repair pass with every other net held,
``flow/sram_edges.tcl``) and repaired the rest to the grade's own
settings. A register stage on the long hop would change the test's
schedule and add flops, so it was not tried.

* Saving: none to speak of. Repair inserted 1,027 buffers where 1.6's
  inserted 1,033, and the repair buffers' area fell by 0.3%: the 18,500
  ``rebuffer`` cells come from the timing-driven global placement, which
  takes no margin.
* Sign-off: the layout failed the electrical check off the edge set, at
  ``u_mbist.hold_q`` (310.8 fF against 300 fF) and at NB0's ``A_DIN[48]``
  (0.619 ns against 0.595 ns): the cause is wider than the SRAMs' pin
  edges, since the test logic's long nets read heavier at sign-off too.
* Dropped: revision 1.7 keeps 1.6's 30% on every net, which costs no
  measurable power, and the plan takes the measure out of the budget.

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

* Saving: small. On 1.6's routed database (``flow/power/downsize.tcl``,
  r21's parasitics and activity) the stage sized 897 cells down, most of
  them ``buf_2`` to ``buf_1`` (393) and ``inv_2`` to ``inv_1`` (275),
  rerouted 1,528 nets with no cell moved and no router violation, and
  sign-off read 78.708 mW against 78.787 mW: 0.079 mW. The repair buffers'
  power is the switching of their nets, which a smaller driver does not
  lower.
* Timing: sign-off's setup at func slow fell from +0.278 to +0.152 ns;
  the rerouted wires read up to 20% heavier at sign-off than in the stage,
  so the stage keeps 0.20 ns of setup at every cell it touches and 30%
  under the slew and capacitance limits. Hold stayed +0.040 ns.
* On revision 1.7 (trial t15 of record r23) the stage sized 1,921 cells
  down and routed 3,044 nets again; sign-off read 64.363 mW against
  64.473 mW without it, setup at func slow +0.050 ns against +0.271 ns,
  and one pin over its capacitance limit (``rebuffer24443/X``, 302.1 fF
  against 300 fF), because it reads the nets that it routes again heavier
  than the stage does. Checking the capacitance of the nets into each
  resized cell as well refused one more cell and did not change that.
* Not taken: the stage stays a scripted stage of the flow with its report
  (``make power-downsize``), and the final layout is finished from the
  ECO's database, since 0.11 mW does not pay for 0.22 ns of setup.

Budget
======

======================================= ==========
Measure                                 Estimate
======================================= ==========
Memory test clocks gated                 -8.3 mW
Functional flops gated                   -7.6 mW
Repair margin at its cause (dropped)      0 mW
Sizing down after routing (not taken)     0 mW
Estimate for revision 1.7               about 63 mW
Target                                   67.0 mW
======================================= ==========

The estimates leave out the enable logic and the clock tree that the
layout builds under the new gates. Sign-off's power check read 65.26 mW on
the first layout with the gates (trial t4 of record r23) and 64.89 mW on
trial t8. Flop by flop, the 2,512 gated flops saved 11.07 mW against the
estimate's 12.03 mW, and the clock buffers 1.98 mW less 0.16 mW of new
gates, where the estimate's leaf share of 1.83 uW a shut flop gave
4.0 mW: the leaves behind a new gate were shared with flops that still
clock (Revision 1.7 review, P5).

Memory test power and drop
==========================

Release 1.6 read the test's power (231.1 mW) and static drop (0.116%)
with video running. The integration notes' test procedure lets the test
run while video runs and asks only that the host read the result before
video resumes. Revision 1.7 measures two conditions with sign-off's power
and ir checks, each against the grid's plan of 150 mW: video running (the
locked bench's ``test=mbist``, ``signoff/darling_oxi_power_test.toml``)
and video stopped (the sources stop between two lines and a core reset
closes the open field before ``START``, a case set run by the locked bench
unchanged, ``signoff/darling_oxi_power_quiet.toml``). Stopping the sources
alone is not enough: the open field keeps the datapath running on missing
lines, and release 1.6 then drew 225.5 mW. A figure over the plan stays
listed with the schedule that would bring it within, as a change of
function for a later revision.

On release 1.6's final layout (r21) the test drew 231.06 mW with video
running and 170.71 mW with video stopped, of which the SRAMs 139.97 and
124.86 mW. Both are over the plan, and the SRAMs alone nearly fill it. A
schedule that tests the memories in two halves (NB0 to NB2 and G0 to G2,
then G3, R0 to R3 and the line store) takes 81,948 cycles and would draw
about 99 mW with video stopped but about 164 mW with video running; three
groups of four take 122,922 cycles and would draw about 141 mW with video
running. These are estimates from the per-instance report, with an idle
SRAM's clock pin at no energy, as its Liberty gives.

The test's drop read lower than the workload's at three times the power.
The ir check's current files of r21 and of 1.6's test power run were read
at the SRAMs' supply pins: for each of the twelve SRAMs, the current
through every grid resistor whose Metal4 node lies on one of its
``VDD!``, ``VDDARRAY!`` or ``VSS!`` pin shapes (2,312 rectangles, placed
with each macro's orientation) was summed and set against the macro's
power at 1.2 V. The SRAMs' current is all in the figure.

============= ===== ============== ===================
Run           Net   Power / 1.2 V  Current at the pins
============= ===== ============== ===================
r21 workload  VDD     9.632 mA       9.663 mA
r21 workload  VSS     9.632 mA       9.632 mA
Memory test   VDD   116.639 mA     116.964 mA
Memory test   VSS   116.639 mA     116.640 mA
============= ===== ============== ===================

Each SRAM reads 1.00 to 1.01; the 1% on ``VDD`` of the three upright green
SRAMs is current that circulates between their two ``VDD`` pin groups. The
vias from Metal5 to TopMetal1 carry 65.66 mA and 192.55 mA, the whole
power of each run. The test's drop is lower because the check holds every
TopMetal1 strap at the supply along its full height, and the worst node
in both runs is the far end of a Metal1 rail beside the line store
(``VSS`` at 724.7, 128.2 um, 31 um from its via stack), which the cells
within 20 um of it set: 0.106 mW in the workload and 0.091 mW in the test.
The SRAMs' own worst pin node drops 0.46 mV in the test. No 'tool:' item
stands; the figure is the drop below the TopMetal1 straps, and the chip's
grid above them is the integrator's (Darling-OXI integration notes).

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
plan, clock plan and repair margin are 1.6's. The changes are the sizing
stage after routing and what the spare stage's reach needs (record r23);
the new gates join the clock plan as the 444 gates of 1.6 do. Release 1.6's listed
misses are revisited in the new layout: the clock check's window of lanes
20 and 21 and its register spread, the three placed regions over 82%,
and the hand-off SDC's 0.649 ps at func fast, whose cause is traced.
