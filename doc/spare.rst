==========================================
Darling-OXI spare-cell plan
==========================================

.. sectnum::

Derivative
==========

Revision 1.4 is the 125 MHz grade of release 1.3 with spare cells, so that
the next change to the grade can be made in the metal layers alone. The
RTL, constraints, limits and testbench are those of 1.3. The spares go
into the free sites of 1.3's routed and repaired database, where only fill
cells stand, so every cell of 1.3 keeps its place and the clock tree keeps
its cells, places and sinks; the router moves some wires beside the new tie
nets (section Cost). The figures below come from the plan of 1.3's final DEF (run r15,
sha256 6e1f30cd...) made by ``scripts/spare_plan.py`` with the group mix of
``flow/spare/mix.tsv`` and the units of ``flow/spare/focus.tsv``, and from
trial t2 of the spare stage on 1.3's database (record r16).

Group mix
=========

A group holds what a typical register-file or control change needs: one
new register bit with its enable, a dozen gates of a cone, two inverters, a
buffer for a long new net and a delay cell for a hold fix on a new short
path. Drive strengths are those of the design's own cells and fixes:
single-drive gates as synthesis maps them, the scan flop with reset that
holds every register of the design, and the drive-4 buffer that repair put
on long nets. The following table lists one group.

======================== ===== ===================================================
Cell                     Count Fix it serves
======================== ===== ===================================================
``sg13g2_sdfrbpq_1``     1     new register bit (scan flop with reset)
``sg13g2_mux2_1``        2     enable of a new register bit, or a select in a cone
``sg13g2_nand2_1``       3     gate in a cone
``sg13g2_nor2_1``        3     gate in a cone
``sg13g2_a21oi_1``       2     gate in a cone (AND-OR-invert)
``sg13g2_o21ai_1``       2     gate in a cone (OR-AND-invert)
``sg13g2_xor2_1``        2     gate in a cone, comparator or parity bit
``sg13g2_inv_1``         2     inversion
``sg13g2_buf_4``         1     buffer for a long new net
``sg13g2_dlygate4sd3_1`` 1     hold fix on a new short path
``sg13g2_tielo``         6     tie-off of the group's 43 spare inputs
======================== ===== ===================================================

A group is 25 cells and 293.9 um2. Its widest cell, the flop, needs a run
of 16.80 um of free sites in one row; every other cell fits in 4.8 um or
less. A change that needs more than one register or a dozen gates draws on
the next groups.

Number and places of the groups
===============================

Free sites
----------

In 1.3's final layout the rows hold 81,515 fill cells in 39,515 runs of
abutting fill, 595,448 um2 in all. Only 1,411 runs hold 16.80 um, the
flop's width. They are thin in the centre's dense strips: along the top
edge of green band SRAM 1, where its read-data flops stand at the pins,
and in the three rows between the line store and the west pair, which hold
the line store's read-data flops.

Bars
----

Every register must lie within 200 um (Manhattan) of a complete group, and
the spares may take at most 2% of the cell area (2,129,108 um2 in 1.3, so
42,582 um2). A register's distance to a group is taken to the farthest cell
of the group, so that every spare type of that group lies within it.

Search
------

The plan first gives a group to each unit whose logic changes most often in
such a block, at the free sites nearest the centre of its registers: the
APB register file, the threshold and alpha logic in the colour map, the
output stage, the ratio and calibration units in the north-east gap, the
search control and the ingress. Registers with three or fewer long runs
within the bar then get their groups, fewest first, with the flop at the
near end of one of those runs and the small cells beside the register,
within up to 200 um of it where the nearer rows are full.
Last, while any register lies beyond the bar, the candidate that brings the
most such registers within it is taken. A group's cells go widest first to
the free ends nearest its target, within 24 um, or 36, 48, 72 or 96 um
where the nearer runs are full. A small cell cuts a long run below the
flop's width only where nothing else within the radius has room.

Result
------

The following table gives the plan's figures.

===================================== =========================
Figure                                Plan of 1.3's final DEF
===================================== =========================
Groups                                113 (7 by unit, 11 for scarce runs, 95 by cover)
Spare cells                           2,825
Spare area, share of cell area        33,214 um2, 1.56%
Fill cells taken out                  3,683
Largest register distance             199.9 um
95th-percentile distance              175.5 um
Median distance                       114.5 um
Group extent (dx + dy), median, max   74.7 um, 244.6 um
Groups in the centre                  77
Groups in the north-east gap          14
Groups in the west and east pairs     8, 7
Groups in the south-west              6
Groups outside the named regions      1
===================================== =========================

The largest extents belong to the groups for scarce runs, whose flop stands
up to 200 um from the small cells. The units of focus lie at most 169.6 um
(APB register file) to 199.9 um (output stage) from a group.

Tie-offs, clock and reset
=========================

Every spare input goes to a tie-low cell of its own group, at most eight
inputs to a tie (the library's fanout limit), each spare's inputs together
on the nearest tie with room. Outputs stay unconnected. The spare flop's
clock pin is tied low, so it is no sink of the tree and is off every clock
net, and its reset is tied low, so the flop is held in reset with a known
output. Its scan data and enable are tied low too.

A change that uses a spare flop moves its clock pin to a ``core_clk`` leaf
net that clocks registers only, has no clock gate above it and holds fewer
than eight sinks, so that the flop arrives in the registers' insertion
window and loads whatever its own enable mux selects (design review S1). A
gated leaf serves only where the change's enable implies that gate's
enable. The spare map gives each spare flop its nearest such leaf and the
distance from the flop's clock pin to the nearest pin of that net. Of the
3,207 register leaves, 2,971 lie below one of the 444 clock gates, and 66
ungated ones have room; so the nearest lies 159.0 um away at the median,
558.3 um at the 95th percentile and 757.4 um at most, and 39 of the 113
spare flops have one within 100 um. A flop beyond that reach is taken
from a group nearer to such a leaf, where the change allows, or hangs on
its leaf with the longer wire, within two bounds that the grade's clock
check holds on the changed layout: the leaf's sinks stay at most 150 ps of
slew at the typical corner, and the hold of the leaf's other sinks keeps
its margin (design review S2). The review measured both ends: a flop 66 um
from its leaf delayed the leaf's other sinks by 7 ps, and one 183 um away
by 75 ps at the slow corner, with 175 ps of slew on estimated wires, which
the slew bound refuses. Upper nets of the tree with room lie nearer (38.4 um
at the median) but clock the flop early, out of its window, and are not
used.

A ``pclk`` register (76 of the APB register file's 165 registers) takes a
``pclk`` net instead (design review S9). Its ten leaves stand at the north
edge, ungated, and the groups by the APB register file (g000 and g060)
have one with room within 65 um; every other group is farther, so an APB
change takes those groups.

The reset pin moves to a net of its domain's reset tree with room, after
the reset synchronizer's scan-mode mux: the nearest core reset net lies
238.3 um away at the median and 1,604.2 um at most, 44 flops having one
within 100 um, and the APB reset's two nets with room stand at the north
edge. Reset timing has room (recovery +1.47 ns at the slow corner in 1.3),
so a far reset net is brought to the flop through the group's ``buf_4``.
A new register without a reset holds RESET_B high from one of the group's
inverters, whose input stays on the tie-low (design review S4). The spare
map lists all these nets for each spare flop, with the nearest scan-enable
net with room (14.3 um at the median, 390.4 um at most).

Scan
====

Spare flops stay out of the scan chains: their scan inputs are tied low and
their outputs drive nothing, and the floorplan and scan check fails on a
spare flop found on a chain. A change that uses one splices it into the
nearest chain in metal: the chain's net from one flop's Q to the next
flop's SCD is cut and runs through the spare, and the spare's SCE moves
from its tie to a scan-enable net with room (design review S3), which the
spare map names. The chain grows by one, so the scan test's expected
lengths change with it, and the floorplan and scan check takes the list of
used spares, which must then be on a chain. A register whose scan path
would cross clock domains is instead listed as a non-scan flop with its
reason.

Cost
====

The spares cost the following (trial t2 against release 1.3, run r15):

================================ ============================================
Item                             Cost
================================ ============================================
Leakage, typical corner          3.8 nW per group, 0.43 uW in all
Fill cells                       3,683 taken out, 861 put back in the gaps
Cell area                        +33,214 um2 (1.56%)
Tie nets                         678, about 27 mm of wire (1.3: 7.10 m)
Region density, final rows       centre 81.7 to 82.8%, north-east 82.4 to
                                 83.9%, south-west 79.9 to 85.2%
================================ ============================================

The leakage is far below the power figure's precision (70.9 mW in 1.3), so
power and drop stay within rounding of 1.3's. The tie nets hold 27,155 um
of wire (10,929 um on Metal2, 12,979 um on Metal3, 2,944 um on Metal4 and
303 um on Metal5), a median of 36.5 um and at most 181.7 um a net (group
g008, the widest); 17,808 um lie in the centre, 3,677 um in the north-east
gap and 1,402 um in the east channel (design review S8). Routing them,
the router moved the wires of 628 other nets, 31 clock nets among them by
up to 2.3 um, so 1.4 is extracted and its clock checked anew rather than
read from 1.3's figures (design review S6). Four of the 212 gcells that
global routing of 1.3 found over their adjusted capacity (design review G7)
hold spare cells, two in the gap (group g004) and two in the east channel
(group g070). The stage's incremental route reports no new overflow. The
flow's router, routing each layout globally afresh from its placement with
the wires removed (``make spare-congestion``), found 1.3 over its adjusted
capacity by 496 tracks on 405 edges and 1.4 by 164 tracks on 154 edges,
every edge with free tracks; by region the north-east gap rose from 94 to
115 tracks, the centre stayed at 12, and the east channel fell from 372 to
15. The swing in the east channel, where no spare stands beside most of
the marked gcells, shows how far one such route moves with a small change,
so the 21 tracks more in the gap, where 14 groups stand, are the spares'
likely cost (design review S5). The final density rises in three regions over the 82%
bar of the placed regions: the centre from 81.7 to 82.8%, the north-east
gap from 82.4 to 83.9% and the south-west from 79.9 to 85.2%, where six
groups stand in 34,213 um2 of rows because the line store's read-data
flops have no nearer free runs (design review G8 and S7). The density
check of the floorplan applies to placement; on the final layout it
reports each region and notes the ones over the bar.

Metal-only change
=================

A later change uses the spares in a scripted stage on 1.4's routed
database:

#. Synthesize the changed RTL and derive the patch as 1.1's ECO did: the
   changed registers' fan-in cones, as cells and nets.
#. Map each cell of the patch onto the nearest free spare of its type in
   the spare map (``views/darling_oxi_spare_map.tsv``), starting from the
   register whose cone it belongs to, so that a cone takes the spares of one
   group where it can. A cell type that the mix lacks is built from spares
   (an AND2 as NAND2 and inverter).
#. Move the spares' inputs from their tie nets to the patch's nets, their
   outputs onto the patch's nets, a used flop's clock to a nearby leaf and
   its reset to the domain's reset net, as above.
#. Time the existing paths through every source net that now reaches a
   group: in the design review's patches the new branches cost the source
   registers' paths 85 to 207 ps of setup at the slow corner (design review
   S10). Where a path keeps less than 0.1 ns, the source net gets the
   group's buffer at its branch.
#. Route only the changed nets. The router moves neighbouring wires, clock
   trunks included, even with fixed wires and do-not-touch, so the stage
   follows the closing notes of sign-off's help on ECOs: in a scratch
   session from the DEF, every other net is made special with its shapes as
   special wires, the changed nets are routed, and their wiring is spliced
   into the patched DEF.
#. Sign off with ``[frozen]`` keeping ``base_layers`` against 1.4's final
   DEF, so that the check proves the change metal-only.

The stage is not built in revision 1.4; revision 1.5 builds it and makes
the first change with it (Darling-OXI revision 1.5 change plan). The design
review worked two
patches of 12 gates and a register through its steps by hand on trial t2,
one in the north-east gap and one in the centre, each from one group, and
both met timing with over 5 ns of setup and 0.25 ns of hold on their own
paths (Revision 1.4 review).

Open outputs (revision 1.6)
===========================

Rule
----

A spare output drives nothing until a change uses it, so the router of
revision 1.4 was free to run Metal2 over it. A metal-only change reaches an
output through a Via1 on its Metal1 pin, which needs a Metal2 landing clear
of other nets. The access test of revision 1.5 (``eco/blank/spare_access.tcl``)
samples each output pin on a 0.05 um grid and takes the output as shut in
where other nets' Metal2 comes within a landing of every grid point. The
landing is half the Metal2 width, its spacing and one grid step:
0.10 + 0.21 + 0.05 = 0.36 um. In 1.4 the test finds 177 of the 2,825 spare
outputs shut in (22 of the 113 flops). Release 1.3's Metal2 already covered
119 gate outputs at the sites that 1.4 chose, and the stage's own routing
covered 82 more, while 24 of the first were cleared where the router moved
wires. With the shut-in spares left out, only 69 groups hold an open spare
of every type and 3,447 registers lie beyond the 200 um bar, the farthest
517.9 um (design review, Revision 1.5 review, B2).

From revision 1.6, the spare stage leaves no output shut in, and the reach
bar counts a group only while it holds a free spare of every type with an
open output.

Method
------

The rule is met where it arises, in the choice of site and in the routing
of the tie nets:

#. ``flow/spare/metal2.tcl`` writes every Metal2 shape of the routed
   database: wire segments, via pads and supply-net shapes.
#. The plan (``scripts/spare_plan.py --metal2``) places a cell only where
   each of its outputs has a grid point of the access test clear of all
   those shapes by 0.36 um across the Metal2 track and 0.41 um along it. A
   cell may stand up to four sites in from the end of a free run to find
   one, and the sites it passes over keep their fill. Of the grid points
   that qualify, the one nearest a Metal2 track and farthest from the
   cell's inputs becomes the output's landing.
#. The stage puts a Metal2 obstruction of 0.30 by 0.40 um over each gate
   output's landing while the tie nets are routed, and removes it after
   detailed routing. The router keeps 0.21 um from it, so neither the tie
   nets nor the nets that the router moves come within 0.36 um of the
   landing across the track or 0.41 um along it. The extra 0.05 um along
   the track covers a wire whose corner keeps the spacing diagonally.
#. The access test runs unchanged on the stage's database
   (``flow/spare/access.tcl``), and the stage stops before the final DEF
   if any spare output is shut in or lacks a verdict.
#. The spare check takes the access table with ``--open-outputs`` and
   fails on a shut or missing output. A shut spare is never free, so the
   reach is measured to groups with open outputs only.

A tie cell's output carries its own tie net, so it is checked in the plan
and by the access test but gets no obstruction. Cells are not flipped,
because the access test reads only the row orientations (N and FS).

Result
------

The stage was run with the rule on release 1.3's routed database and
final DEF (sha256 6e1f30cd...), at four threads. The following table
compares it with 1.4, whose final DEF the same stage without the rule
gives byte for byte (sha256 7211bbee...).

====================================== ================ ================
Figure                                 1.4              1.6 rule on 1.3
====================================== ================ ================
Groups                                 113              114
Spare cells, outputs                   2,825            2,850
Spare outputs shut in                  177              0
Groups with an open spare of each type 69               114
Registers beyond 200 um                3,447            0
Farthest register                      517.9 um         199.9 um
95th-percentile, median distance       269.5, 140.2 um  177.2, 115.0 um
Spare area, share of cell area         33,214 um2,      33,508 um2,
                                       1.56%            1.57%
Fill cells taken out, put back         3,683, 861       3,815, 1,345
Tie nets                               678              684
1.3 nets whose DEF entry changed       698              674
Cells of 1.3 moved or changed          0                0
Router markers, antenna violations     0, 0             0, 0
====================================== ================ ================

The 1.4 distances with shut-in spares left out come from the spare check
with the access table. The nets are counted as entries of the final DEF
that differ from 1.3's, so the 1.4 figure is not the 628 moved nets of
section Cost, which were counted otherwise. The plan tried 372,255 places and refused 38,279
of them for want of a landing. 373 cells stand in from a free end, with
804 sites of fill passed over. The router's own timing of the final
layout is that of 1.4 (worst setup +0.29 ns, worst hold +0.10 ns). On
this machine the plan took 125 s (30 s without the rule), the Metal2
listing, the stage, the access test and the finish about 18 s together,
the GDS merge 14 s and the spare check 9 s.

The access test was seen to fail twice: on 1.4's database (177 of 2,825
outputs shut in) and on the trial's database with a Metal2 wire of a new
net planted over ``spare_g000_inv_1_0/Y`` (1 of 2,850). In the second
case the stage stopped before the final DEF. The spare check's self test
holds a case with an output marked shut.

Use on another layout
---------------------

``flow/spare/spare.mk`` defines ``spare_open_stage``, which a layout calls
under ``$(eval)`` with a target name, its output folder, its routed
database, its final DEF and a plan folder. The call for 1.3's layout is
``make spare-open``, whose folders can be set on the command line
(``SPARE_OPEN_DIR``, ``SPARE_OPEN_DB`` and ``SPARE_OPEN_DEF``). The target
makes the plan, the stage's database ``spare.odb``, the access table, the
final DEF and GDS in ``final/`` and the spare check ``reports/spares.rpt``
with its map. The grade's settings (``FLOW_VARIANT=grade_125``) and the
group mix and units of focus of revision 1.4 are used.

Limits
------

* Open means a Via1 landing clear of other nets' Metal2 at the time of the
  stage. Whether the router of a change can continue from the landing to
  Metal3 or along the track was not tried.
* The obstructions are removed, so a later routing step on this database
  may cover a landing again. A metal-only change holds every other wire,
  so it does not.
* Tie outputs have no obstruction. All 684 were open in the trial, but
  the routing could cover one, and the stage would then stop.
* The access test reads wire segments only, not via pads or supply nets.
  The plan is stricter, so the trial's landings are clear of both, but the
  test alone would not see a via pad over a landing.
* Sign-off, its timing and extraction, the clock check and the
  equivalence check were not run on the trial.
