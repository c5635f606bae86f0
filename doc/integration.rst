==========================================
Darling-OXI integration notes
==========================================

.. sectnum::

Macro
=====

``darling_oxi`` is a flat hard macro in IHP SG13G2. It turns the live
narrowband field and the replayed white-light field into an RGBA overlay of
oxygen saturation, one pixel per ``core_clk`` cycle. It contains twelve
SRAMs and its own clock trees, and it runs from one 1.2 V supply. Signals
use Metal1 to Metal5, the power grid uses Metal5 and TopMetal1, and
TopMetal2 is free for the chip. The outline and the pin places are set in
the specification (Floorplan) and are given exactly by the LEF. Section
Revision 1.2 gives the smaller outline of release 1.2.

Ports and budgets
=================

The ports are listed in the interface specification. The following table
gives their edges and the budgets that the chip must meet in mode ``func``,
counted from the mean clock arrival at the macro's port registers.

====================== ====== ========== ============================ =======================
Ports                  Edge   Clock      External delay               Driver or load
====================== ====== ========== ============================ =======================
``s_nb_*``, ``s_wl_*`` west   core_clk   3.6 ns input                 sg13g2_buf_4
``m_ov_*``             east   core_clk   4.5 ns output                20 fF
``apb_*``              north  pclk       9 ns input, 9 ns output      sg13g2_buf_4, 10 fF
Clocks and resets      north
``scan_*``             north             5 ns input and output,
                                         mode ``shift`` only
====================== ====== ========== ============================ =======================

The video inputs are registered at the west edge and the overlay at the east
edge, so the budgets suit an ISP and a frame store that abut the west edge
and a compositor across the die. The macro's Liberty model carries the
clock insertion delay, against which the chip's clock tree is balanced. The
margin that each budget leaves the chip, read from the Liberty models, is
given in the section on the hand-off views read back.

Clocks
======

``core_clk`` runs at 111 MHz and ``pclk`` at 50 MHz. The two are
asynchronous, and every crossing between them is synchronized inside the
macro, so no phase or frequency relation is needed. Both clocks must run
while either reset is low and when it is released. Clock gating is inside
the macro, and the chip must not stop ``core_clk`` while video is running,
because the streams have no backpressure.

The macro carries its own clock trees. The following table gives the
insertion delay from the clock pin to the register clock pins, which the
chip's tree balances against, and the pin load. The delays are those of the
released layout (run r08) on sign-off's parasitics, without OCV, and the
load is that of the Liberty models.

========== ============== ============== ============ ============
Clock      Insertion,     Insertion,     Pin load,    Pin load,
           slow corner    fast corner    slow corner  fast corner
========== ============== ============== ============ ============
core_clk   2.015-2.262 ns 0.878-1.030 ns 47 fF        43 fF
pclk       0.390-0.397 ns 0.169-0.176 ns 23 fF        24 fF
========== ============== ============== ============ ============

The port budgets count from the mean register arrival, which is 2.148 ns
for ``core_clk`` at the slow corner and 0.945 ns at the fast corner. The
SRAM clock pins are reached 1.57 to 1.81 ns after the clock pin at the slow
corner.

Resets
======

``core_rst_n`` and ``presetn`` are active low and may be asserted
asynchronously. Each must stay low for at least 200 ns with both clocks
running. They may be asserted in any order, together or alone, and the
chip needs no reset sequencing. A core reset clears the tables, the
threshold and the status, so the tables must be loaded again afterwards.
An APB reset leaves the video path and its tables running. The outcome of
an access that meets either reset is given in the interface specification.

Video streams
=============

The following table summarises the input contract. Its full rules are in
the interface specification.

================== ==============================================================
Item               Requirement
================== ==============================================================
Field              960 x 540 active pixels, at least 924,600 cycles, 925,000
                   nominal at 120 Hz
Line               960 consecutive beats at a line period of 1,646 cycles
White-light line   first beat within 64 cycles of the narrowband line's
Field start        ``s_nb_tuser`` and ``s_wl_tuser`` within 64 cycles of each
                   other
================== ==============================================================

No stream has TREADY. The ISP and the frame store cannot be stalled, and
the overlay leaves on a fixed schedule, 960 consecutive beats per line
exactly 24 line periods after the matching narrowband line. The compositor
must therefore take every overlay beat in the cycle in which it is valid. An
input that breaks the contract sets a ``STATUS`` bit and forces alpha to
zero for the rest of that field. After a core reset the overlay resumes 24
line periods after the first field start at which both streams start
within 64 cycles of each other.

Scan and test
=============

The macro is fully scanned in 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. The following table gives their lengths and clocks in the
layout of release 1.0, and section Revision 1.1 gives those of 1.1. The
chains are stitched by placement, so their order changes with the layout,
and a tester must take it from the final netlist.

========== ========== ================
Chains     Clock      Flops per chain
========== ========== ================
0 to 13    core_clk   1,260
14         core_clk   1,251
15         pclk       78
========== ========== ================

``scan_mode`` selects test mode and ``scan_en`` selects shift. In
functional use both must be held at 0. For shift both are driven high from
the tester and held steady, and both clocks run at 50 MHz, with the
``shift`` mode's 5 ns budgets at the scan ports. In test mode each reset
pin drives its flops directly, bypassing the synchronizer, so both reset
pins must be held high during shift. The clock gates are opened by
``scan_en`` during shift. ``scan_en`` and ``scan_mode`` load their pins
with about 6 fF each.

The SRAMs are not in the chains, and their BIST ports are tied off inside
the macro, so the chip has no test access to the SRAMs. This is a known
limitation of the hand-off: a memory fault can only be seen through the
video path.

Power
=====

The supply nets are VDD and VSS at 1.2 V. The SRAMs' array supply is
connected to VDD inside the macro. The macro's supply pins are its TopMetal1
straps, which run north to south over the full height of the macro. Each
strap is 2.2 um wide. The following table gives their positions, in um
from the macro's west edge to the strap's west side.

====== ======= ==================== =========
Net    Straps  First and last       Pitch
====== ======= ==================== =========
VSS    89      27.06 and 3,195.06   36 um
VDD    88      45.06 and 3,177.06   36 um
====== ======= ==================== =========

VDD and VSS therefore alternate every 18 um. The chip connects to them from
TopMetal2, with lines that run east to west across the straps and a via
array at each crossing. TopMetal2 lines wider than 5 um must keep 5 um from
their neighbours where they run side by side for over 50 um (the kit's
rule TM2.bR), in straps and in rings alike. The macro has nothing on
TopMetal2, so the chip's grid is free over its whole area.

The macro's static IR drop was run with every strap pin held at the ideal
supply, so it is the macro's own share of the 3% (36 mV) per rail. On the
released layout it is 0.04% (0.51 mV, on VDD) with the power of the
workload run, and the chip's own grid down to the straps adds to it. The
measured power on that run is 62.6 mW at the typical corner, of which
10.5 mW is in the clock trees and 10.3 mW in the SRAMs, against the 150 mW
that the grid was planned for.

Hand-off views
==============

The following table lists the views handed to the chip team. They are built
by the project's Makefile from the routed design and are not kept in the
repository.

============ ==========================================================================
View         Contents
============ ==========================================================================
GDS          the full layout, with the SRAMs and the standard cells merged
LEF          the abstract, with size, pins, supply straps and obstructions on Metal1 to
             TopMetal1
Liberty      timing models at the slow corner (1.08 V, 125 C) and the fast corner
             (1.32 V, -40 C for the cells and -55 C for the SRAMs, as the kit supplies)
Netlist      the final netlist after routing, with scan
SPEF         the sign-off command's parasitics of the final layout, one file for each corner,
             all three from the kit's nominal extraction rules
SDC          the constraints by mode, ``func`` and ``shift``, as the timer resolved them on
             the final layout, with no procedure of their own
============ ==========================================================================

Hand-off views read back
========================

The figures in this section are from the views of the release layout, run
r08 at commit e5cc032, built by ``make views`` and read back by ``make
views-check``.

Constraints
-----------

Each mode's SDC is written from the final layout with the clock trees
propagated, so it holds the clocks, derates, drivers, loads, case analysis,
port delays and exceptions as the timer resolved them, and it calls no
procedure of its own. Each exception keeps the reason given in the source
constraints. The port delays count from the clock pin of the register
nearest the mean clock arrival at both the slow and the fast corner. The
following table gives these pins, the same in both modes.

========== ==========================================================
Clock      Reference pin
========== ==========================================================
core_clk   ``u_colour_map.g_entry[14].entry_q[1]$_DFF_PN0_/CLK``
pclk       ``u_apb.held_data_q[7]$_DFFE_PP_/CLK``
========== ==========================================================

The final netlist, the kit's standard-cell and SRAM Liberty, the SPEF of one
corner and the hand-off SDC alone were read into a fresh OpenSTA session for
each mode and corner. The following table compares the worst slack with
sign-off's figures of the same layout. Every figure agrees within 0.5 ps.
The largest difference comes from the reference pin, which sign-off picks
anew at each corner, because the worst setup path of mode ``func`` at the
fast corner starts at ``scan_in[1]``.

====== ======= ============ ============ ============ ============
Mode   Corner  Setup        Sign-off     Hold         Sign-off
====== ======= ============ ============ ============ ============
func   slow    +0.6170 ns   +0.6170 ns   +0.2534 ns   +0.2534 ns
func   fast    +2.9559 ns   +2.9555 ns   +0.0512 ns   +0.0512 ns
shift  slow    +2.7508 ns   +2.7508 ns   +0.2534 ns   +0.2534 ns
shift  fast    +6.5741 ns   +6.5741 ns   +0.0512 ns   +0.0512 ns
====== ======= ============ ============ ============ ============

Forty drivers have no parasitics, and none of them has a load. They are
the unused write bits ``apb_pwdata[31:24]`` and the idle read port
``B_DOUT`` of the line store.

LEF
---

The LEF is 3,222 x 2,148 um, as the floorplan sets. The following table
gives its signal pins by edge and layer.

=============================================== ===== ====== ======= ===================
Ports                                           Pins  Edge   Layer   Span along the edge
=============================================== ===== ====== ======= ===================
``s_nb_*``, ``s_wl_*``                          36    west   Metal3  434.6 to 524.7 um
``m_ov_*``                                      35    east   Metal3  1,630.8 to 1,935.9 um
``apb_*``, clocks, resets, ``scan_*``           119   north  Metal2  1,597.8 to 3,219.5 um
=============================================== ===== ====== ======= ===================

Every pin lies on its planned edge and layer, and the LEF and the Liberty
name the same 190 signal pins. VDD has 88 and VSS 89 TopMetal1 straps, each
2.2 um wide at a pitch of 36 um and running the full height. Each of
Metal1 to Metal5 has one obstruction over the whole macro, and so does
TopMetal1, around the straps, so the chip reaches the straps from
TopMetal2 only. Nothing of the LEF lies on TopMetal2.

Liberty
-------

The Liberty models are of mode ``func``. The following table gives, for
each port group, the worst setup or late clock-to-output at the slow corner
and the worst hold or early clock-to-output at the fast corner, read at a
clock and data transition of 0.1 ns and the budget's load. Each is in ns
from the clock at the macro's pin, and every pin of each group has both
arcs but the eight unused APB write bits. The margins assume that the chip
clocks its registers at the macro's mean register arrival, against which
the budgets are set, and they leave out the chip's own clock uncertainty.
The scan budgets are those of mode ``shift`` at 50 MHz.

================== ========== ======== ========== =========== ========== ========== =========
Ports              Budget     Late,    Late       Early,      Early      Pin cap    Pin cap
                              slow     margin     fast        margin     slow (fF)  fast (fF)
================== ========== ======== ========== =========== ========== ========== =========
video inputs       3.6 ns in  -0.882   4.144      0.766       0.179      3.3-8.5    3.1-7.2
overlay outputs    4.5 ns out 3.839    2.818      1.152       0.207      1.8-4.1    1.4-3.3
APB inputs         9 ns in    2.077    8.529      -0.027      0.200      0.0-5.9    0.0-5.4
APB outputs        9 ns out   1.355    10.040     0.381       0.207      2.3-3.0    1.8-2.4
core scan inputs   5 ns in    -0.191   13.043     0.714       0.231      4.4-7.4    3.9-6.6
core scan outputs  5 ns out   4.036    13.112     1.183       0.238      2.3-3.0    1.8-2.4
APB scan input     5 ns in    0.419    14.186     -0.032      0.205      7.1        6.4
APB scan output    5 ns out   1.399    13.996     0.555       0.381      2.5        2.0
================== ========== ======== ========== =========== ========== ========== =========

Those eight bits have neither a load nor an arc. The resets have a
recovery arc only, of 0.050 ns at the slow corner, since removal is not
checked. ``scan_mode`` and ``scan_en`` are held by case analysis in mode
``func`` and have no arc. The following table gives the clocks' insertion
delay in the models, against the mean register arrival from which the
budgets count.

========== ================= ============ ================= ============
Clock      Insertion, slow   Mean, slow   Insertion, fast   Mean, fast
========== ================= ============ ================= ============
core_clk   1.473 to 2.211 ns 2.148 ns     0.682 to 1.035 ns 0.945 ns
pclk       0.386 to 0.409 ns 0.394 ns     0.187 to 0.200 ns 0.173 ns
========== ================= ============ ================= ============

Revision 1.1
============

Revision 1.1 adds the read-only ``MOTION`` register at 0x008, which gives
the number of blocks of the last field counted whose best SAD exceeded
``THRESHOLD``. Its function, update point and the outcome where it meets
other events are given in the interface specification (Motion count). In
revision 1.0 the address is outside the map and reads 0 with
``apb_pslverr``, so host software must read the macro's revision from the
chip's own records before it relies on ``MOTION``.

The change was made as an ECO on the released 1.0 layout. It adds 194
cells and moves none, and the ports, pins, pin order and outline are those
of 1.0. The macro carries no spare cells, so the new cells take free sites
and the change needs new base layers. A metal-only change is not possible
on this layout. The new count registers stand in the centre beside the
search, and ``MOTION`` beside the APB slave's read data in the north-east.

The 27 new flops are scanned and join the chains of the registers they
stand beside, so two chains are longer than in 1.0. The following table
gives the chains of revision 1.1.

========== ========== ================
Chains     Clock      Flops per chain
========== ========== ================
0          core_clk   1,260
1          core_clk   1,274
2 to 12    core_clk   1,260
13         core_clk   1,273
14         core_clk   1,251
15         pclk       78
========== ========== ================

Each new flop is clocked from an existing leaf of the ``core_clk`` tree
that clocks registers alone, and every one arrives within the 1.0 register
spread at both corners. The register spread is 0.249 ns at the slow corner
and 0.153 ns at the fast corner (1.0: 0.247 and 0.153 ns), and the
insertion delay is 2.016 to 2.265 ns slow and 0.878 to 1.032 ns fast.

The views of revision 1.1 are built by ``make eco-motion-views`` into
``build/eco_motion/views`` and read back as for 1.0. The figures below are
from run r10. The LEF is identical to that of 1.0, so the chip's floorplan
and grid need no change. The hand-off SDC of each mode takes its reference
pins anew from the ECO layout (``u_calibration.g_entry[93].entry_q[6]$_DFF_PN0_/CLK``
for ``core_clk`` and ``u_apb.held_data_q[19]$_DFFE_PP_/CLK`` for ``pclk``),
whose mean register arrivals are 2.151 ns slow and 0.946 ns fast for
``core_clk``. The following table compares the hand-off views' worst slack
in a fresh OpenSTA session with sign-off's figures of the same layout.

====== ======= ============ ============ ============ ============
Mode   Corner  Setup        Sign-off     Hold         Sign-off
====== ======= ============ ============ ============ ============
func   slow    +0.6153 ns   +0.6153 ns   +0.2534 ns   +0.2534 ns
func   fast    +2.9545 ns   +2.9543 ns   +0.0375 ns   +0.0375 ns
shift  slow    +2.7205 ns   +2.7205 ns   +0.2534 ns   +0.2534 ns
shift  fast    +6.5644 ns   +6.5644 ns   +0.0375 ns   +0.0375 ns
====== ======= ============ ============ ============ ============

The Liberty models of 1.1 keep every arc of 1.0, and their margins to the
port budgets moved by at most 0.17 ns. The most is on the APB inputs, whose
setup at the slow corner rose from 2.077 to 2.239 ns because the address
now also passes the 0x008 decode, which leaves a late margin of 8.367 ns.
The smallest margins are the early ones at the fast corner, 0.179 ns for
the video inputs and 0.200 ns for the APB inputs, as in 1.0.

Revision 1.2
============

Revision 1.2 is release 1.1's RTL, unchanged in function and timing at
the ports, laid out again in a smaller outline. The LEF is 3,072 x
2,048 um (6,291,456 um2) in place of 3,222 x 2,148 um, and the SRAMs are
arranged as in 1.1 except that G2 stands in the north strip beside G0
(Darling-OXI revision 1.2 compact outline). The chip's floorplan must make
room for the new outline, and the macro's views replace those of 1.1.

Every pin keeps its 1.1 edge, layer and order along the edge, and the
names, directions and budgets are those of 1.1. The overlay pins on the
east edge keep their 1.1 distances from the south edge. The video pins
move into the 39 um gap between the line store and the west pair, and the
north pins are scaled into the span east of the north strip. The following
table gives the spans of run r12, in um from the south edge for the west
and east edges and from the west edge for the north edge.

=============================================== ===== ====== ======= ===================== ===================== ============
Ports                                           Pins  Edge   Layer   Span in 1.1           Span in 1.2           Least pitch
=============================================== ===== ====== ======= ===================== ===================== ============
``s_nb_*``, ``s_wl_*``                          36    west   Metal3  434.7 to 524.6        410.3 to 444.8        0.84 um
``m_ov_*``                                      35    east   Metal3  1,630.9 to 1,935.8    1,630.9 to 1,935.8    0.84 um
``apb_*``, clocks, resets, ``scan_*``           119   north  Metal2  1,597.9 to 3,219.4    2,372.2 to 3,051.4    0.96 um
=============================================== ===== ====== ======= ===================== ===================== ============

The supply pins are 84 TopMetal1 straps of each net, 2.2 um wide at a
pitch of 36 um and running the full height, with the first VSS strap at
27.06 um and the first VDD strap at 45.06 um from the west edge, as in
1.1, and the last at 3,015.06 um and 3,033.06 um. The chip's TopMetal2
grid joins them as before, and nothing of the macro lies on TopMetal2.
Power is 62.5 mW at the typical corner on the workload run, and the
macro's own static drop is 0.06% (0.74 mV).

The following table gives the clock figures of release 1.2 from the views
of run r12. The register latency spread is 0.220 ns at the slow corner and
0.169 ns at the fast corner. The clock pins load the chip's tree more than
in 1.1 (47 fF and 23 fF at the slow corner), and the mean register arrival
of ``core_clk``, from which the port budgets count, is 0.13 ns later at the
slow corner (1.1: 2.151 ns).

========== ================ ================ ============ ============ =====================
Clock      Insertion,       Insertion,       Pin load,    Pin load,    Mean register arrival
           slow corner      fast corner      slow corner  fast corner  slow / fast
========== ================ ================ ============ ============ =====================
core_clk   2.167-2.387 ns   0.980-1.149 ns   66 fF        58 fF        2.280 / 1.060 ns
pclk       0.454-0.465 ns   0.191-0.199 ns   44 fF        41 fF        0.459 / 0.196 ns
========== ================ ================ ============ ============ =====================

The chains are 14 of 1,262 flops and one of 1,250 on ``core_clk``, and
78 flops on ``pclk``, in place of 1.1's 1,251 to 1,274. Scan control and
the chains' ports are those of 1.1.

The views are built by ``make compact-views`` into ``build/compact/views``
and read back as for 1.0. The hand-off SDC of each mode agrees with
sign-off within 0.102 ps at every mode and corner, and takes its reference
pins anew from the compact layout
(``u_search.u_window.g_row[1].pixels[195]$_DFF_P_/CLK`` for ``core_clk``
and ``u_apb.held_address_q[7]$_DFFE_PP_/CLK`` for ``pclk``). The Liberty
models keep every arc of 1.1. The smallest margins are again the early ones
at the fast corner, now 0.196 ns on the APB outputs, 0.211 ns on the APB
inputs and 0.221 ns on the video inputs (1.1: 0.207, 0.200 and 0.179 ns),
and the smallest late margin is 2.752 ns on the overlay outputs at the slow
corner (1.1: 2.816 ns).

Revision 1.3
============

Revision 1.3 is the 125 MHz speed grade: release 1.1's RTL, unchanged in
function, with ``core_clk`` at 8.0 ns, laid out anew in release 1.2's
outline (Darling-OXI 125 MHz speed grade plan). At the boundary it is
release 1.2's macro: the LEF is 3,072 x 2,048 um, every SRAM stands where
it stands in 1.2, and every pin keeps 1.2's edge, layer and order, which
sign-off's frozen check compared against 1.2's final DEF. The chip can take
either grade in the same slot; what changes is the clock, the timing views
and the power.

The following table gives what differs from release 1.2 at the boundary,
from run r15.

=================================== ============================ ============================
Item                                Release 1.2 (r12)            Release 1.3 (r15)
=================================== ============================ ============================
``core_clk`` period                 9.009 ns (111 MHz)           8.0 ns (125 MHz)
Port budgets                        as specified, in ns          unchanged
Crossing and reset pin bound        9.0 ns                       8.0 ns, one period of the
                                                                 grade's clock
``core_clk`` register insertion,    2.167-2.387 ns               2.183-2.455 ns, with the
slow corner                                                      lanes' first stage to 2.515 ns
Mean register arrival, slow / fast  2.280 / 1.060 ns             2.314 / 1.026 ns
Port register skew (sign-off)       -                            0.119 ns
``pclk`` insertion, slow corner     0.454-0.465 ns               0.411-0.417 ns
Power, typical corner, workload     62.5 mW at 111 MHz           70.9 mW at 125 MHz
Static IR drop                      0.06% (0.74 mV)              0.07% (0.88 mV)
Outline, pins, supply straps        as listed under Revision     the same
                                    1.2
=================================== ============================ ============================

Inside the macro each SRAM is clocked about 0.6 to 0.8 ns ahead of its
read-data flops, and the lanes' first stage about 0.1 ns after the
registers that feed it; neither group is on a path to a port, so the port
budgets and the chip's view of the clock pins are those of a balanced
tree. The hand-off SDC of the functional mode carries the 8.0 ns period and
the 8.0 ns bound; the shift mode's is that of 1.2.

The views are built by ``make grade-views`` into
``build/grade_125/layout/views`` and read back as for 1.0 (run r15). The
hand-off SDC of each mode agrees with sign-off within 0.141 ps at every
mode and corner, and takes its reference pins anew from the grade's layout
(``u_search.u_window.g_row[3].pixels[56]$_DFF_P_/CLK`` for ``core_clk`` and
``u_apb.apb_prdata[25]$_DFF_PN0_/CLK`` for ``pclk``). The LEF is 1.2's in
size, pins, straps and obstructions: 190 signal pins on 1.2's spans
(410.2 to 444.9 um west, 1,630.8 to 1,935.9 um east, 2,372.1 to
3,051.5 um north), 84 TopMetal1 straps of each net, nothing on TopMetal2.
The Liberty models keep every arc of 1.1 and 1.2. At 8.0 ns the late
margins shrink by about the 1 ns of period: the smallest is 1.546 ns on the
overlay outputs at the slow corner (1.2: 2.752 ns), and the video inputs
keep 2.749 ns. The smallest margins are again the early ones at the fast
corner: 0.174 ns on the APB scan input, 0.199 ns on the core scan inputs,
0.204 ns on the APB inputs, 0.207 ns on the APB outputs and 0.243 ns on
the video inputs (1.2: 0.211 ns APB inputs, 0.196 ns APB outputs, 0.221 ns
video inputs).

Revision 1.4
============

Revision 1.4 is release 1.3 with 113 groups of spare cells in the free
sites of its routed layout (Darling-OXI spare-cell plan). At the boundary
it is release 1.3's macro: every cell of 1.3 keeps its place, the clock
tree keeps its cells, places and sinks, and the ports, pins and outline are
1.3's, which sign-off's frozen check compared against 1.3's final DEF. The
chip takes it in 1.3's slot with 1.3's clock; what changes is the netlist,
which holds the spares, the wiring of the tie nets and of the nets that the
router moved beside them, and with them the timing views, by a few
picoseconds.

The following table gives what differs from release 1.3 at the boundary,
from run r17.

=================================== ============================ ============================
Item                                Release 1.3 (r15)            Release 1.4 (r17)
=================================== ============================ ============================
``core_clk`` period, port budgets   8.0 ns, as specified         the same
Cells in the netlist                116,552 placed               119,377 placed, of which
                                                                 2,825 spares named
                                                                 ``spare_*``
Setup, func, slow corner            +0.296 ns                    +0.302 ns
Hold, fast corner                   +0.050 ns                    +0.050 ns
Port register skew (sign-off)       0.119 ns                     0.118 ns
Power, typical corner, workload     70.9 mW at 125 MHz           71.0 mW at 125 MHz
Static IR drop                      0.07% (0.88 mV)              0.07% (0.88 mV)
Outline, pins, supply straps        as listed under Revision     the same
                                    1.2
Spare map                           -                            ``darling_oxi_spare_map.tsv``
=================================== ============================ ============================

The spares' outputs are open and their inputs tied low inside the macro,
so no spare reaches a port, and the spare flops are on no clock net and no
scan chain: the chip sees 1.3's 16 chains and 1.3's clock pins. The spares
are held in the database from resizing and removal. The views are built by
``make spare-views`` into ``build/spare/views`` and read back as for 1.3
(run r17), with the spare map beside them: each spare's instance, type,
group, place and orientation, its tie net, and for each spare flop the
nearest clock, reset and scan-enable nets with room, which a later
metal-only change reads.
The hand-off SDC of each mode agrees with sign-off within 0.417 ps at every
mode and corner. The LEF is 1.3's in size, pins, straps and obstructions,
and the Liberty models keep 1.3's arcs, with the margins named under
Revision 1.3 within 2 ps of 1.3's: the smallest late margin is 1.547 ns on
the overlay outputs at the slow corner (1.3: 1.546 ns), and the early
margins at the fast corner are 0.174 ns on the APB scan input, 0.199 ns on
the core scan inputs, 0.204 ns on the APB inputs, 0.207 ns on the APB
outputs and 0.241 ns on the video inputs (1.3: 0.243 ns).

Revision 1.5
============

Revision 1.5 is release 1.4 with ``CTRL`` at 0x00C, made in the metal
layers alone on 1.4's spare cells (Darling-OXI revision 1.5 change plan).
At the boundary it is 1.4's macro: the ports, pins, outline, supply straps
and every cell and fill cell are 1.4's, which sign-off's frozen check
compared against 1.4's final DEF, and only the Via1 to Via4 and Metal2 to
Metal5 masks change. The chip takes it in 1.4's slot with 1.4's clock.

The register map gains ``CTRL`` (interface specification, Registers). Up
to 1.4 an access to 0x00C ends in its access phase with ``apb_pslverr``;
from 1.5 it crosses to ``core_clk`` and completes with ``apb_pready``
within 16 ``pclk`` cycles like any core access, a read returns ``BLANK``
in bit 0, and a write of 1 to bit 0 sets the alpha of every overlay beat to
zero until a write of 0 or a core reset. Software that probed 0x00C as an
unmapped address must use another one (0x010 is outside the map in every
release). ``BLANK`` is 0 after the core reset, and ``presetn`` leaves it as
it is, so a host that resets the APB side alone keeps the overlay hidden.

The following table gives what differs from release 1.4 at the boundary,
from run r19.

=================================== ============================ ============================
Item                                Release 1.4 (r17)            Release 1.5 (r19)
=================================== ============================ ============================
``core_clk`` period, port budgets   8.0 ns, as specified         the same
Register map                        0x000 to 0x008, ``CAL``,     0x00C ``CTRL`` added
                                    ``MAP``
Cells in the netlist                119,377 placed               the same cells; 8 spares
                                                                 in use
Setup, func, slow corner            +0.302 ns                    +0.302 ns
Hold, fast corner                   +0.050 ns                    +0.050 ns
Power, typical corner, workload     71.0 mW at 125 MHz           71.0 mW at 125 MHz
Static IR drop                      0.07% (0.88 mV)              0.07% (0.88 mV)
Outline, pins, supply straps        as listed under Revision     the same
                                    1.2
Masks                               -                            Via1 to Via4, Metal2 to
                                                                 Metal5 (mask change list)
Spare map                           the spare map                the same file with a last
                                                                 column: free, used or shut
=================================== ============================ ============================

The views are built by ``make blank-views`` into ``build/blank/views`` and
read back as for 1.4 (run r19), with the mask change list
(``darling_oxi_mask_changes.rpt``) and the updated spare map beside them.
The LEF is 1.4's in size, pins, straps and obstructions, and the Liberty
models keep 1.4's margins (smallest late margin 1.547 ns on the overlay
outputs at the slow corner, smallest early margin 0.174 ns on the APB scan
input at the fast corner). The hand-off SDC of each mode agrees with
sign-off within 0.5 ps at every mode and corner but func at the fast
corner, where the setup of the ``scan_out[8]`` output path reads 0.617 ps
less than sign-off's, because one reference pin for both corners lies
0.617 ps from the fast corner's mean arrival; the chip's own timing of the
port should allow that much.

Revision 1.6
============

Revision 1.6 adds a memory built-in self-test of the twelve SRAMs to
release 1.5's function and lays the 125 MHz grade out afresh with it
(Darling-OXI revision 1.6 memory test plan). At the boundary it is release
1.5's macro: the ports, the pins with their edges, layers and order, and
the outline are 1.5's, which sign-off's frozen check compared against
1.5's final DEF, and the SRAMs stand where they stand in 1.3. No port is
added. The cells, their wiring and therefore the timing views and the
spare map are new. The chip takes it in 1.5's slot with 1.5's clock.

The register map gains four registers (Darling-OXI interface
specification, Memory test). Up to 1.5 an access to 0x010 to 0x01C ends in
its access phase with ``apb_pslverr``; from 1.6 it crosses to ``core_clk``
and completes within 16 ``pclk`` cycles like any core access. Software
that probed 0x010 as an unmapped address must use 0x020 or above.

================ ======= ====== ============== ===============================================
Register         Address Access Reset          Contents
================ ======= ====== ============== ===============================================
``MBIST_CTRL``   0x010   WO     0x0000_0000    [0] ``START``, reads 0
``MBIST_STATUS`` 0x014   RO     0x0000_0000    [0] ``BUSY``, [1] ``DONE``, [2] ``PASS``,
                                               [3] ``HOLD``
``MBIST_FAIL``   0x018   RO     0x0000_0000    [12:0] one bit for each memory and port
``MBIST_FIRST``  0x01C   RO     0x0000_0000    [9:0] address, [12] port, [19:16] memory,
                                               [31] valid
================ ======= ====== ============== ===============================================

Every memory test register is in the core domain and is cleared by the
core reset alone.

Test procedure
--------------

The chip's test program runs the test with ``core_clk`` at its functional
period and both resets released, as follows.

1. Write 0x0000_0001 to ``MBIST_CTRL`` (0x010).
2. Wait 40,974 ``core_clk`` cycles after the write lands, 327.792 us at
   8.0 ns, plus the APB crossing (within 16 ``pclk`` cycles of the write's
   access phase); or read ``MBIST_STATUS`` until ``DONE`` is 1.
3. Read ``MBIST_STATUS``: 0x0000_000E (``DONE``, ``PASS`` and ``HOLD``)
   for a passing part. Read ``MBIST_FAIL``: 0x0000_0000. Read
   ``MBIST_FIRST``: 0x0000_0000.
4. Apply the core reset, then write ``THRESHOLD``, ``CAL``, ``MAP`` and
   ``CTRL`` again before video resumes.

A failing part reads ``MBIST_STATUS`` 0x0000_000A, one ``MBIST_FAIL`` bit
for each failing memory and port (bits 0 to 2 NB0 to NB2, 3 to 6 G0 to G3,
7 to 10 R0 to R3, 11 the line store's port A passes, 12 its port B write
passes), and in ``MBIST_FIRST`` the memory, port and word address of the
first failing read. The test may run while video runs: the overlay output
is held off from the start until the core reset, and the SRAM contents
are lost. A ``START`` written while a test runs is ignored.

Boundary
--------

The following table gives what differs from release 1.5 at the boundary,
from run r21.

=================================== ============================ ============================
Item                                Release 1.5 (r19)            Release 1.6 (r21)
=================================== ============================ ============================
``core_clk`` period, port budgets   8.0 ns, as specified         the same
Register map                        0x000 to 0x00C, ``CAL``,     0x010 to 0x01C added
                                    ``MAP``
Ports, pins, pin order, outline     as listed under Revision     the same (frozen against
                                    1.2                          1.5's final DEF)
Cells in the netlist                119,377 placed               123,795 placed, a new layout
Setup, func, slow corner            +0.302 ns                    +0.278 ns
Hold, fast corner                   +0.050 ns                    +0.040 ns
Port register skew (sign-off)       -                            0.126 ns
Power, typical corner, workload     71.0 mW at 125 MHz           78.8 mW at 125 MHz
Power, typical corner, memory test  -                            231.1 mW for 327.792 us
Static IR drop                      0.07% (0.88 mV)              0.13% (1.51 mV), test 0.12%
Spare map                           2,825 spares, 8 used         2,850 new spares in 114
                                                                 groups, none used
=================================== ============================ ============================

The views are built by ``make mbist-views`` into ``build/mbist/views`` and
read back as for 1.5 (run r21), with the spare map beside them. The LEF has 1.5's size, pins and pin order, which sign-off's frozen check
compared, and the Liberty models are new with the new layout. The spare
map's 2,850 spares match the hand-off netlist. The hand-off SDC of each
mode agrees with sign-off within 0.001 ps at every mode and corner but func
at the fast corner, where the worst setup, an input path from
``scan_in[1]``, reads 0.649 ps below sign-off's against the 0.5 ps bar, as
in 1.5 (0.617 ps). The chip's own timing of the scan input ports should
allow that much.

Revision 1.6.1
==============

Revision 1.6.1 is release 1.6 with two repairs, laid out afresh. At the
boundary it is release 1.6's macro: the ports, the pins with their edges,
layers and order, the outline and the register map are 1.6's, which
sign-off's frozen check compared against 1.6's final DEF. The cells, their
wiring, the timing views and the spare map are new. The chip takes it in
1.6's slot with 1.6's clock.

Two outcomes at the APB and video ports change, both within the interface
specification's rules.

- After ``presetn`` rises, the ``pclk`` half holds a core access, with
  ``apb_pready`` low, until its copies of the core reset and of the
  acknowledge have sampled the core half at two ``pclk`` edges. An access
  in the first ``pclk`` cycle after ``presetn`` rises, with the core out of
  reset, completes normally and lands, two ``pclk`` cycles later than in
  1.6 and within 16 ``pclk`` cycles of its setup phase. Where ``presetn``
  rises while ``core_rst_n`` is low, or in the same ``pclk`` cycle, an
  access in the first four ``pclk`` cycles either completes and lands or
  ends with ``apb_pslverr`` and never lands. In 1.6 such a write could end
  with ``apb_pslverr`` and land (interface specification, Resets).
- A length error on a white-light row 0 that begins up to 64 cycles before
  a clean field start is charged to line 0 of that field, so
  ``LINE_LENGTH`` is set and every row of the field has alpha zero. In 1.6
  it set no bit when the engine was idle and was charged to the old field
  when it ran (specification, Field starts and engine state).

The nine new flops are scanned. The following table gives the chains of
revision 1.6.1.

========== ========== ================
Chains     Clock      Flops per chain
========== ========== ================
0 to 13    core_clk   1,340
14         core_clk   1,332
15         pclk       80
========== ========== ================

Boundary
--------

The following table gives what differs from release 1.6 at the boundary,
from run r24.

=================================== ============================ ============================
Item                                Release 1.6 (r21)            Release 1.6.1 (r24)
=================================== ============================ ============================
``core_clk`` period, port budgets   8.0 ns, as specified         the same
Register map                        0x000 to 0x01C, ``CAL``,     the same
                                    ``MAP``
Ports, pins, pin order, outline     as listed under Revision     the same (frozen against
                                    1.2                          1.6's final DEF)
Cells in the netlist                123,795 placed               124,323 placed, a new layout
Setup, func, slow corner            +0.278 ns                    +0.264 ns
Hold, fast corner                   +0.040 ns                    +0.043 ns
Power, typical corner, workload     78.8 mW at 125 MHz           79.7 mW at 125 MHz
Power, typical corner, memory test  231.1 mW for 327.792 us      232.2 mW for 327.792 us
Static IR drop                      0.13% (1.51 mV)              0.07% (0.83 mV), test 0.10%
Spare map                           2,850 spares in 114 groups   2,725 spares in 109 groups,
                                                                 none used
=================================== ============================ ============================

The views are built by ``make repair-views`` into ``build/repair/views``
and read back, with the spare map beside them (run r24). Each mode's SDC
is written once a corner (``darling_oxi_func_slow.sdc``,
``darling_oxi_func_fast.sdc``, ``darling_oxi_shift_slow.sdc`` and
``darling_oxi_shift_fast.sdc``), and each agrees with sign-off within
0.159 ps at every mode and corner, so 1.6's 0.649 ps at func fast is gone.
The LEF has 1.6's size, pins and pin order, and the Liberty models are new
with the new layout. The spare map's 2,725 spares match the hand-off
netlist.

Status
======

Release 1.6.1 is signed off on the layout of run r24, release 1.6 on
the layout of run r21, release 1.5 on
the layout of run r19, release 1.4 on the
layout of run r17, release 1.3 on the
layout of run r15, release 1.2 on the
layout of run r12, release 1.1 on the layout of run r10 and release 1.0 on
the layout of run r08, each built from a clean checkout. Release 1.4 gave
SIGNOFF PASS under ``darling_oxi_spare`` with ``--record`` and with
``--release``, with +0.302 ns setup at the slow corner, +0.050 ns hold at
the fast corner and 71.0 mW, with 1.3's function, latency and throughput.
Release 1.5 gave SIGNOFF PASS under ``darling_oxi_blank`` with
``--record`` and with ``--release``, with 1.4's setup, hold and power and
the function of revision 1.5.
Release 1.6.1 gave SIGNOFF PASS under ``darling_oxi_repair`` with
``--record`` and with ``--release``, with +0.264 ns setup at the slow corner,
+0.043 ns hold at the fast corner and 79.7 mW, and the function of revision
1.6 with the two repairs of revision 1.6.1.
Release 1.6 gave SIGNOFF PASS under ``darling_oxi_mbist`` with
``--record`` and with ``--release``, with +0.278 ns setup at the slow corner, +0.040 ns
hold at the fast corner and 78.8 mW, and the function of revision 1.6.
Release 1.3 gave
SIGNOFF PASS under ``darling_oxi_125`` with ``--record`` and with
``--release``, at 8.0 ns with +0.296 ns setup at the slow corner, +0.050 ns
hold at the fast corner and 70.9 mW, with the latency and throughput of
1.1. Release 1.2 gave SIGNOFF PASS under
``darling_oxi_compact`` with ``--record`` and with ``--release``, at
+0.743 ns setup at the slow corner, +0.046 ns hold at the fast corner and
62.5 mW, with the latency and throughput of 1.1. Release 1.1 gave
SIGNOFF PASS under ``darling_oxi-motion`` with ``--record`` and with
``--release``, at +0.615 ns setup at the slow corner, +0.037 ns hold at the
fast corner and 62.8 mW, with the same latency and throughput as 1.0. The
following table gives the state of the main items of release 1.0, from its
whole sign-off runs.

=============================================== ==========================================
Item                                            State
=============================================== ==========================================
Sign-off of ``darling_oxi``                     SIGNOFF PASS with ``--record``, and
                                                SIGNOFF PASS with ``--release``
Lane count frozen                               24, at 99,688 cells and 1.707 mm2 in
                                                trial synthesis
Overlay latency measured in the workload run    39,504 cycles on every beat
Window-to-lane network                          longest routed network 3,243 um at
                                                +0.851 ns, least slack +0.616 ns, at
                                                the slow corner
Setup and hold                                  +0.617 ns setup at the slow corner,
                                                +0.051 ns hold at the fast corner
Power and static IR drop                        62.6 mW at the typical corner, 0.04%
                                                drop fed at every TopMetal1 strap pin
=============================================== ==========================================
