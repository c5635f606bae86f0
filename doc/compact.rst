==========================================
Darling-OXI revision 1.2 compact outline
==========================================

.. sectnum::

Derivative
==========

Revision 1.2 is a new layout of release 1.1's RTL in a die of at most
6,300,000 um2, against the 6,920,856 um2 of releases 1.0 and 1.1. The RTL
is the 1.0 sources with the ``MOTION`` patch applied, as make builds them
for revision 1.1, so every output is that of release 1.1, cycle for cycle,
and the clocks stay at 111 MHz (``core_clk``) and 50 MHz (``pclk``). The
layout runs the flow of release 1.0 from synthesis to GDS with the settings
of ``flow/compact``, which override the release settings where this plan
changes them. The 1.0 and 1.1 builds keep their settings, so their final
DEFs stay those of runs r08 and r10.

Outline
=======

The die stays 3:2 wide. At 6,300,000 um2 the height can be at most
2,049.4 um, so the die is 3,072 x 2,048 um. The core lies 20 um inside
each edge and is cut to whole rows and sites. The following table gives
the outline against release 1.1.

=================================== ========================= =========================
Figure                              Release 1.1               Revision 1.2
=================================== ========================= =========================
Die                                 3,222 x 2,148 um          3,072 x 2,048 um
Die area                            6,920,856 um2             6,291,456 um2
Core                                3,181.4 x 2,101.7 um      3,031.2 x 2,003.4 um
Core area                           6,686,369 um2             6,072,706 um2
SRAMs                               3,167,575 um2             3,167,575 um2
Core less SRAMs                     3,518,794 um2             2,905,131 um2
Rows after the halos                3,175,320 um2             2,724,556 um2
Cells at synthesis                  99,688 (1.0 netlist)      99,876
Scanned cell area at synthesis      1,982,071 um2             1,985,066 um2
Utilization less SRAMs              56.3%                     68.3%
=================================== ========================= =========================

The SRAMs keep their area, so the whole saving of 629,400 um2 comes out of
the area left to the standard cells, which shrinks by 17%. Release 1.1 is
the 1.0 layout with 194 cells added by ECO, so its column gives the 1.0
netlist. Starting utilization rises from 56.3% to 68.3% of the core less
the SRAMs, and the rows around the SRAMs must therefore lose less to halos
than in 1.0.

SRAM arrangement
================

The 1.0 arrangement does not fit the smaller core. Its south edge holds
the line store under the west pair, G1 and G2 and the east pair, 3,125 um
with the halos, against a core width of 3,031 um. The plan keeps 1.0's
pairs, strips and pin edges and moves G2 from the south strip to the north
strip, east of G0, where it reaches over the east pair. The following table
gives the position of each SRAM (lower-left corner of its placed outline).

============ ================ ====================== =========== ==============
SRAM         Group            Position (um)          Orientation Pin edge faces
============ ================ ====================== =========== ==============
NB0          narrowband band  20.2, 1,241.6          R90         east
NB1          narrowband band  20.2, 447.1            R90         east
NB2          narrowband band  436.6, 447.1           R270        west
G3           green band       436.6, 1,241.6         R270        west
R0           ratio band       2,298.4, 817.2         R90         east
R1           ratio band       2,298.4, 22.7          R90         east
R2           ratio band       2,714.9, 817.2         R270        west
R3           ratio band       2,714.9, 22.7          R270        west
G0           green band       783.1, 1,689.6         R0          south
G2           green band       1,577.6, 1,689.6       R0          south
G1           green band       783.1, 22.7            MX          north
Line store   line store       20.2, 22.7             MX          north
============ ================ ====================== =========== ==============

Each pair keeps its 80 um channel and its stack gap of 10 um. The halo
around every SRAM falls from 20 to 10 um. The line store's pins face a gap
of 39 um below the west pair, which a 20 um halo on both sides would leave
with no rows, while a 10 um halo leaves four rows (15.1 um) for its
read-data flops. The placer does not keep them there, though (see
`Capture flops`_).

The north strip's bottom edge lies 88 um above the east pair's top edge.
The north-east region, between G2 and the east edge above the east pair,
meets the centre mainly through that 88 um gap, while the rest of the
centre stays open to the south strip's east end, where G1 now stands
alone. On the layout of trial c02, 448 nets joined the north-east region
to the rest: 254 crossed the gap, 104 ran down the east channel and west
over R0 and R1 on Metal5, 43 ended in the channel and 30 crossed G2 on
Metal5. In the gap Metal3 carried 136 nets against 104 tracks after its
adjustment, and global routing exceeded the adjusted capacity there, while
every gcell edge kept free tracks.

Regions and cell density
========================

The following table gives the regions of the plan with their rows and the
cells in them, after placement and in the final layout of the release
layout (trial c07 of record r11, rebuilt in run r12).

============ ============ ============ ========= ============ ========= ===========================================
Region       Rows (um2)   Placed       Placed    Final        Final     Contents
                          cells (um2)  share     cells (um2)  share
============ ============ ============ ========= ============ ========= ===========================================
West pair    93,980       13,617       14.5%     13,554       14.4%     a few read-data flops and access registers
East pair    93,980       14,243       15.2%     13,864       14.8%     a few read-data flops and access registers
South-west   34,213       26,750       78.2%     27,577       80.6%     ingress and smoother cells in the gap rows
Centre       2,215,183    1,778,923    80.3%     1,832,092    82.7%     window, lanes, minimum select, block,
                                                                        loaders, smoother, colour map, ratio path
North-east   284,725      229,516      80.6%     239,327      84.1%     calibration table, APB slave, egress
Core         2,724,556    2,064,294    75.8%     2,127,881    78.1%
============ ============ ============ ========= ============ ========= ===========================================

The centre rises from 66.8% in 1.0 to 80.3% after placement, because the
window and the lanes cannot leave it. The placer finds 0.8085 the least
feasible density (cell area over free area, in its log), so the floorplan
check holds each placed region to 82%. The clock tree and the repairs then
add 3 to 4 points, and the final regions stand over that bar, which the
floorplan check reports without failing the layout. The pair channels stay
14 to 15% full, because their soft blockages keep the placer out. Without
them (trial c08b) the placer filled the channels, and routing left over
6,000 markers.

The placer's target density stays at 1.0's 0.70, which the placer raises
to 0.76, the least that the free rows allow, and timing-driven placement
then to 0.81. A target of 0.82 set from the start crowded the north-east
gap further, and 0.76 gave the same layout as the placer's own choice
(record r11, trials c04 and c05).

Window-to-lane network
======================

The window-to-lane network is the main routing load of the centre. In
release 1.0 its 508 networks (a pair-register bit with its repair buffers)
took 406,360 um of routed wire, and the longest one 3,243 um at +0.851 ns
of slack (run r08). The centre now spans 1,505 x 1,311 um instead of
1,662 x 1,398 um.

The following table gives the tracks that routing may use in the centre,
after the layer adjustments of the flow, as wire length per unit area.

========= ========== ============ =========== =================== ===========================
Layer     Direction  Pitch (um)   Adjustment  Track length        Tracks across the centre
                                              (um per um2)
========= ========== ============ =========== =================== ===========================
Metal2    vertical   0.48         0.65        0.73                1,097 over 1,505 um
Metal3    horizontal 0.42         0.50        1.19                1,561 over 1,311 um
Metal4    vertical   0.48         0.15        1.77                2,665 over 1,505 um
Metal5    horizontal 0.42         0.15        2.02                2,653 over 1,311 um
All                                           5.71
========= ========== ============ =========== =================== ===========================

At 406,360 um in the centre's 1,505 x 1,311 um the network takes 0.21 um
of wire per um2, 3.6% of the adjusted tracks. The rest of the centre's wire
comes from the lanes' own logic at 80% density, so the network is judged
by the global route's overflow in the centre and by its worst routed net
and slack in the final report (``final_window_nets.rpt``). Over the SRAMs
only Metal5 is free, east to west, and over the four upright SRAMs (G0,
G1, G2 and the line store) it shares the tracks with the supply straps.
Metal1 carries the rails and is left out.

The following table gives the measured network against 1.0.

============================== ================ ================
Figure                         Release 1.0      Revision 1.2
============================== ================ ================
Networks                       508              506
Routed wire                    406,360 um       337,301 um
Longest routed network         3,243 um         1,867 um
Least slack, slow corner       +0.616 ns        +0.742 ns
============================== ================ ================

Capture flops
=============

The specification (Memories and access frames) registers SRAM read data in
a flop at the macro's pins. The placer does not hold that in either
release. On the layout of trial c02, 65 of the 512 read-data flops of the
turned SRAMs lay in their channels, as in 1.0, with median wires of 120 to
445 um, and the line store's 32 lay up to 437 um from its pins (1.0:
43 um), with 10 read-data nets of 10 fF or more. Regions that held the
read-data flops of the four upright SRAMs at their pin edges (trial c08a)
crowded the gap below the west pair and the north-east gap, and raised the
overflow from 77 to 159 tracks, so they were not kept. The read paths are
timed by sign-off and keep at least 0.74 ns of setup slack.

Pins
====

Every pin stays on its 1.1 edge and in its 1.1 order along that edge. The
order is taken from release 1.1's final DEF into a generated table, and the
floorplan places each pin at a fixed position from it. An edge whose 1.1
pins fit its new span keeps their positions, and the others are scaled into
their span. The following table gives the spans.

============================= ====== ===== ====================== ====================== ================
Pins                          Edge   Count 1.1 span (um)          1.2 span (um)          Least pitch (um)
============================= ====== ===== ====================== ====================== ================
``s_nb_*``, ``s_wl_*``        west   36    434.7 to 524.6         410.3 to 444.8         0.84
``m_ov_*``                    east   35    1,630.9 to 1,935.8     1,630.9 to 1,935.8     0.84
APB, clocks, resets, scan     north  119   1,597.9 to 3,219.4     2,372.2 to 3,051.4     0.96
============================= ====== ===== ====================== ====================== ================

The video pins lie in the 39 um gap between the line store and the west
pair, as in 1.0, and the north pins east of the north strip over the
north-east region. The sign-off configuration keeps the edge and order of
the pins against 1.1's final DEF (``[frozen]``, ``pin_order``), and the
floorplan check compares them with the table.

Power grid
==========

The grid is that of 1.0: Metal1 rails, TopMetal1 straps of 2.2 um, one of
each net every 36 um, and Metal5 straps of 2.0 um at a pitch of 45.36 um
over the four upright SRAMs. The channel rows between the halos are 60 um
wide, so every row piece in them still meets a strap of each net. Release
1.1 drew 62.8 mW and read a static drop of 0.04% (run r10). The same power
in 91% of the die raises the current per strap by about 5% while the
straps shorten by 5%, so the drop is expected to stay near 0.05%, against
the limit of 3%.

Clock tree
==========

The tree keeps 1.0's settings: leaves of at most eight sinks within 250 um,
a skew bound of 0.25 ns and each SRAM's clock tapped beside its capture
flops. The clock report gives latency by ninths of the die (west, middle
and east by south, middle and north), which keep their names on the
smaller die. The register latency spread is held to the project's target
of 0.25 ns at the slow corner. A denser centre puts more flops under each
250 um leaf, so the tree needs fewer leaves (3,062 against 3,165 in 1.0 on
trial c02), and hold buffers find fewer free sites next to their flops.

The spread moves with small changes of placement. Trial c02 read 0.269 ns
through a few leaves at either end, and trial c07, whose only change was
the east pins at their 1.1 places, read 0.220 ns at the slow corner and
0.169 ns at the fast corner. Before its hold repair, the ECO on the routed
layout therefore resizes any leaf buffer whose registers fall outside the
0.23 ns window that holds the most registers, a step smaller for an early
leaf and a step larger for a late one. On trial c07 it found none to
resize. The release layout has 890 hold buffers (1.0: 935).

Area levers
===========

The following table lists the levers that the figures support, each with
the figure that judges it.

============================= =================================== ======================================== ==========================
Lever                         Effect                              Judged by                                Decision
============================= =================================== ======================================== ==========================
Outline at the ceiling        6,291,456 um2                       sign-off goal ``die_area_um2``           taken
G2 in the north strip         south edge from 3,125 to 2,310 um   floorplan check (SRAM plan)              taken
Halo 20 to 10 um              rows from 2,570,533 to 2,724,556    rows in the floorplan check, SRAM read   taken
                              um2 (+6%)                           slack, router markers at SRAM pins
Place target left at 0.70     the placer raises it to 0.76, 0.81  global route overflow, region table      taken
Open pair channels            188,000 um2 of rows at 15% in use   router markers (trial c08b)              rejected
Channels 80 to 60 um          52,000 um2 of rows from the         north-east overflow, setup (trial c09)   rejected
                              channels to the centre
Cell padding                  none in 1.0, none here              router markers                           not used
Drive strength recovery       repair sizes down cells with slack  sign-off cell area against 1.1           left to the repair
============================= =================================== ======================================== ==========================

In the release layout 93% of the logic cells have the smallest drive, and
the scan flops alone take 57% of the cell area, so drive strength recovers
little. The timing repair sizes cells down where slack allows (1,215 cells
in the placement stage of trial c07), and the sign-off cell area shows
what it kept.
