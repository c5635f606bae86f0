==========================================
Darling-OXI 125 MHz speed grade plan
==========================================

.. sectnum::

Derivative
==========

Revision 1.3 is the 125 MHz speed grade: release 1.1's RTL with
``core_clk`` at 8.0 ns, in release 1.2's outline (3,072 x 2,048 um) with
1.2's SRAM positions, orientations and pins, so that either grade fits the
chip's slot. Every other target of the specification stands: 5% OCV,
270 ps setup and 50 ps hold uncertainty, hold at the fast and slow corners,
the port delays in ns, ``pclk`` at 50 MHz, scan shift at 50 MHz, IR drop 3%
per rail, signals on Metal1 to Metal5 and nothing on TopMetal2. The
grade's limits are the specification's with ``core_clk`` at 8.0 ns, the die
at most 6,300,000 um2, and the latency of exactly 39,504 cycles and 960
beats per line.

The layout runs the flow of release 1.0 from synthesis to GDS with the
settings of ``flow/grade_125``, which override the release settings where
this plan changes them; releases 1.0, 1.1 and 1.2 keep their settings, so
their final DEFs stay those of runs r08, r10 and r12. The figures below
name the run that made them: the trials of record r14 and the study of the
released layouts at 8.0 ns, record r13.

Where the released layouts stand at 8.0 ns
==========================================

Record r13 timed releases 1.1 and 1.2 at 8.0 ns on sign-off's layouts and
parasitics. Release 1.2 misses setup by 0.266 ns on 499 endpoints, all in
four classes: the lanes' first stage (from the window register, -0.266 ns,
and from the block register, -0.203 ns), nine of the twelve SRAM reads
(-0.237 ns at worst, NB0), and the ratio and calibration units
(-0.080 ns). Hold does not depend on the period. The reads fail by their
budget, which the next section works out; the lanes fail because the flow
repaired them against 9.009 ns and stopped at +0.7 ns, with the launching
registers clocked 0.2 to 0.3 ns after the lanes.

Budget of an SRAM read at 8.0 ns
================================

A read runs from the SRAM's clock pin through its access arc to a
read-data flop. At the slow corner, with the late derate on the SRAM's arc,
the access time of the twelve SRAMs lies from 7.680 to 7.740 ns for the
single-port macros and is 7.825 ns for the line store's dual-port macro
(study of trial g03, record r14; the Liberty's arcs without derate are
7.31 to 7.45 ns). The following table sets the read's budget.

=========================================== ============= =============
Part (ns)                                   1P SRAM       Line store
=========================================== ============= =============
Access time with late derate                7.680-7.740   7.825
Setup time of the read-data flop            0.306-0.324   0.306
Setup uncertainty                           0.270         0.270
Wire to a flop at the pins                  0.000-0.001   0.000
Sum                                         8.26-8.33     8.40
Short of 8.0 ns                             0.26-0.33     0.40
=========================================== ============= =============

No read meets 8.0 ns with its flop on the same clock edge as the SRAM. The
capture flop must be clocked after the SRAM by the shortfall, less the
clock reconvergence credit of the path that the two share. With a nominal
lead L of the flop's clock over the SRAM's at the slow corner, the derates
take 5% of each branch away: the early capture arrival is 0.95 of its
nominal and the late SRAM arrival 1.05 of its nominal, and the credit gives
back 10% of the shared latency. For R3 in trial g03 the flop's clock was
at 2.270 ns nominal (2.156 ns early with derate), the SRAM's at 1.690 ns
(1.775 ns late), and 1.29 ns of the path was shared (0.129 ns of credit),
so a nominal lead of 0.580 ns gave an effective lead of 0.510 ns: about
L - 0.07 ns, a term that falls as the SRAM's clock moves up the tree and
shares less. The nominal lead that each SRAM needs is therefore about
0.33 to 0.40 ns for a single-port SRAM and 0.47 ns for the line store; the
read's slack at sign-off reproduces from these parts (R3: +0.189 ns).

The plan takes a nominal lead of 0.6 ns at every SRAM, measured at
placement after the tree, which leaves about 0.13 ns over the line store's
need and 0.2 ns or more over the others'. Trial g03 gave every read
+0.189 ns or more at sign-off's slow corner (R3 and R2 least, the line
store +0.294 ns). On sign-off's parasitics the leads came out 0.579 ns
(R2, R3) to 0.756 ns (line store), against 0.60 to 0.72 ns from wires at
placement (``cts_sram_lead.rpt``). The clock check holds each SRAM's lead
over its own earliest read-data flop to at least 0.47 ns at the slow
corner, the line store's need.

Read-data flops at the pins (design review C4, C5)
--------------------------------------------------

The budget leaves nothing for wire between the SRAM and its flop, where
release 1.2 spent up to 0.32 ns (NB0: its capture gate sat 874 um from the
SRAM in trial g01). Before global placement the flow puts each register
whose D an SRAM output drives just outside the SRAM's halo, in front of its
pin, in two staggered rows, and holds it there while the rest is placed;
legalization then settles it into the rows of the channel or gap that the
pins face. In g03 the wire and buffers of every read came to at most
0.001 ns. The capture gate follows its flops.

The price is in the channels between the turned SRAMs: the 128 read-data
flops of R0 and R2 now sit in the 80 um east channel, and global routing
at the routing stage exceeded the adjusted capacity there by 59 tracks in
g03, where 1.2's report showed none.

Clock plan
==========

The tree is built as in release 1.2 (clusters of at most eight sinks within
250 um, at most 0.25 ns of skew asked of the builder, SRAM clock pins off
the net while it builds), and three groups of sinks are then moved off the
balanced tree on purpose. The scripts find each group by query, not by
name lists: the SRAM clock pins by their macro, the read-data flops by the
loads of the SRAM outputs through repair buffers, and the lanes' first
stage by the instance pattern ``*.u_lane.partial*``.

Targets
-------

The following table gives each group's target of insertion delay at the
slow and the fast corner, nominal without OCV, on sign-off's parasitics of
the final layout, with the largest spread allowed inside each window. The
project's clock check (``make grade-clock-check``) holds every sink of each
group to its window and each group to its spread, in both modes; the
targets are committed in ``flow/grade_125/clock_targets.tsv``. Trial g03
(lanes' buffers of drive 1, SRAMs sharing buffers) measured the figures in
the last two columns; the release layout's are in its record.

================== ================ ================ ================ ================
Group              Target slow (ns) Target fast (ns) g03 slow (ns)    g03 fast (ns)
================== ================ ================ ================ ================
Registers          2.10-2.55, 0.30  0.90-1.20, 0.20  2.187-2.453      0.951-1.099
Window and block   2.10-2.55, 0.30  0.90-1.20, 0.20  inside registers inside registers
registers
Read-data flops    2.10-2.50, 0.30  0.90-1.20, 0.20  2.271-2.417      1.014-1.075
Port registers     2.15-2.50, 0.25  0.95-1.15, 0.15  2.246-2.417      1.003-1.087
Lanes' first stage 2.30-2.75, 0.30  1.00-1.25, 0.20  2.380-2.594      1.044-1.145
SRAM clock pins    1.45-1.80, 0.30  0.65-0.90, 0.20  1.597-1.720      0.729-0.792
Clock gates        1.00-2.30, 1.10  0.45-1.10, 0.60  1.177-2.138      0.527-0.986
``pclk`` registers 0.35-0.55, 0.10  0.15-0.25, 0.05  0.411-0.417      0.179-0.184
================== ================ ================ ================ ================

The windows alone do not hold the offsets, since they overlap, so the check
holds two relations besides. Each SRAM leads its own earliest read-data
flop by at least 0.47 ns at the slow corner, the line store's need above,
and by 0.15 ns at the fast corner. The lanes' first stage arrives on mean
at least 0.05 ns (slow) and 0.02 ns (fast) after the window and block
registers that launch into it. The register window holds the balanced
tree, whose spread was 0.266 ns in g03 against 0.220 ns in release 1.2: the
plan allows 0.30 ns, which every class's slack below already counts. Clock
gates sit at every depth of the tree and are held only to its span.

The clock-tree slew check reads every pin of both trees, buffers, gates and
sinks, at the slow, typical and fast corners in both modes, and holds it to
0.45, 0.375 and 0.30 ns, below the 0.64 ns entry of the cells' delay
tables; the worst in g03 was 0.387 ns at the slow corner, at the input of a
window branch buffer. Every register and SRAM clock pin is held besides to
150 ps at the typical corner, sign-off's bar for the registers, which g03's
lanes with drive-1 buffers and its shared SRAM buffers broke.

How the tree is built to the targets
------------------------------------

SRAM clock pins. As in 1.2 each SRAM's clock pins join the tree where its
read-data flops' branch leaves the ungated clock, through a buffer of
drive 4. The tree stage gives SRAMs whose read flops share a branch one
buffer: in g03 one buffer drove R1, R2 and R3 over 853 um of wire, with
0.27 ns of slew at their clock pins at the slow corner and 157 to 173 ps
at the typical corner, and those reads were the worst (design review G4).
Each SRAM now gets a buffer of its own at its clock pins, driven from the
shared buffer's input net. With wires estimated from placement, the flow
then compares each SRAM's late arrival with that of its earliest read-data
flop and, while the lead is under 0.6 ns or the SRAM's arrival later than
1.60 ns, moves the buffer's input one level up the tree, past nets that
have no room under the fanout limit of eight (``cts_sram_lead.rpt``).
Placement's wires read an SRAM's own buffer up to 0.2 ns early: in the
first release build NB0 and R1 arrived at 1.80 and 1.82 ns on sign-off's
parasitics, over the window's 1.80 ns, where placement read 1.65 and
1.61 ns, so the flow aims at 1.60 ns.

Lanes' first stage. Each leaf net that reaches a lane's first-stage
registers gets one buffer in front of them (155 buffers before 960
registers). Trial g03 used drive 1: its buffers took 0.138 to 0.340 ns at
the slow corner with derate (median 0.232 ns), the lanes' mean arrival was
0.136 ns after the registers' mean, and sign-off found 291 of these clock
pins over 150 ps of slew at the typical corner (up to 223 ps). The release
layout uses drive 2, whose buffers take 0.137 to 0.235 ns (median
0.176 ns) on g03's wires, with 0.188 ns of slew at the slow corner. The
clock check holds the lanes' mean arrival at least 0.05 ns after the mean
of the window and block registers that launch into them.

Port registers. They stay on the balanced tree, as in 1.2. Sign-off holds
them, with macros in the design, within the larger of 3% of the period and
500 ps of the mean clock arrival at each corner: 0.5 ns in ``func`` and
0.6 ns in ``shift``. In g03 the worst lay 0.090 ns from the mean at the
slow corner; the group's spread was 0.172 ns (1.2: 0.185 ns), inside the
check's 0.25 ns.

What each offset costs
----------------------

A later clock at an endpoint takes setup slack from the paths that leave it
and hold slack from the paths that reach it; an earlier clock at a start
takes setup from the paths that reach it and hold from the paths that
leave it. The following table gives the figures of g03 (lanes' buffers of
drive 1) at sign-off's parasitics, setup at the slow corner and hold at the
fast corner, functional paths (D) and scan paths (SCD) apart. Mode
``shift`` runs at 20 ns, so its setup is never near.

=============================== ================================== ==================================
Offset                          Setup it costs (g03)               Hold it costs (g03)
=============================== ================================== ==================================
SRAM clocks 0.6 ns early        SRAM inputs: +3.464 ns left        reads: +2.211 ns left; SRAM
                                                                   inputs gain (+0.070 ns)
Lanes' first stage later        first to second stage: +0.745 ns   into the first stage: from the
                                left; window and block paths into  window +0.330 ns, from the block
                                the first stage gain (+0.392 and   +0.354 ns (D); scan into it
                                +0.361 ns)                         +0.096 ns, out of it +0.102 ns
=============================== ================================== ==================================

Scan shift. The chains run through the moved flops. A scan path into a
lane's first stage loses the delay of its buffer in hold, which the hold
repair pays for with buffers where a path falls under the margin; a scan
path out of one gains it. The SRAMs are in no chain. Shift mode's hold at
the fast corner was +0.047 ns in g03, the same endpoint as in ``func``, a
scan input port, not a moved flop.

Clock gates. No clock gate moves. The lanes' delay buffers stand after each
lane's clock gate, on its leaf nets, so the gate's enable is timed against
the balanced tree as before (clock gate class +0.698 ns in g03). The
SRAMs' clock pins take no gate: an SRAM's enable is a data input, timed
among the SRAM inputs.

Skew at the port registers. The port budgets count from the mean arrival
of the registers (``at_mean_arrival``), which leaves out macros and clock
gates, so the early SRAM clocks do not move the budgets; the 960 later
lane registers raise the mean by about 0.01 ns.

Window-to-lane network, SAD trees and calibration table
=======================================================

Synthesis runs against the grade's constraints, and placement, the tree and
the routed repairs all time at 8.0 ns, so the lanes are sized for the
grade's period where 1.2's flow stopped at +0.7 ns against 9.009 ns. With
the later clock at the first stage, g03 gave the window-to-lane network
+0.392 ns and the SAD trees +0.361 ns at sign-off. The calibration table
and ratio passed with +0.767 ns.

Room in the centre. At placement the centre is 79.2% full in g03 (1.2:
80.3%) and the north-east gap 78.3% (1.2: 80.6%), under the 82%
placed-region bar of the floorplan check. The bar is a placement bar
(design review C1); after routing, the regions of g03 were 81.7% (centre),
82.4% (north-east) and 79.6% (south-west), against 82.7%, 84.1% and 80.6%
in release 1.2, so the north-east gap ends 0.4 points over the bar, as 1.2's
regions did. The sizing at 8.0 ns took no room that 1.2
did not: after routing, g03 holds 116,550 cells of 2,128,761 um2 against
1.2's 116,836 cells of 2,127,881 um2.

The passage to the north-east gap. The gap east of G2 meets the centre
only through 88 um between G2's south edge and R0's top. Left free
(trial g02), placement put 41% of the calibration table in the gap and the
rest west of the passage, and 334 of the 425 nets across the passage were
the table's own: global routing at the tree stage exceeded the adjusted
capacity by 242 tracks, 223 of them in the passage. The flow now mirrors,
after the first global placement, the calibration cells west of the
passage into the gap and the colour map's cells in the gap out of it, and
placement goes on from there (g03): 142 tracks over, 26 at the passage,
89 at the gap's north end, where the table and the APB block sit under the
APB pins. Gathering the table west instead (g04) gave 370 tracks, and a
density cap of 70% over the gap (g05) overflowed further. After the
routing stage's repairs the global route of g03 exceeded the adjusted
capacity by 253 tracks, against 90 in release 1.2: 65 at the passage (1.2:
59), 101 in the north-east gap (1.2: none) and 63 in the east channel (1.2:
none), where the read-data flops of R0 and R2 now sit. No edge is over its
physical capacity, and detailed routing ends without a marker.

Crossing bound
==============

The grade's constraints bound each crossing between ``core_clk`` and
``pclk``, and the wire from the reset pins, by one 8.0 ns period. The core
copies the held words at the second ``core_clk`` edge after the request's
first synchronizer stage takes the request, so more than one ``core_clk``
period after they were launched; the ``pclk`` side reads the read word more
than one 20 ns period after the core wrote it. The shorter period bounds
both directions. In g03 the crossings kept +6.267 ns against it and the
reset pins +7.579 ns. ``make grade-sdc`` shows the grade's constraints
against the released ones: outside comments only the period and the bound
differ.

Changes against release 1.2's flow
==================================

=================== ==========================================================
Stage               Change
=================== ==========================================================
Synthesis           against the grade's functional constraints (``SYNTH_SDC``)
Floorplan           none: 1.2's outline, SRAM plan, halos, channels and pins
Placement           read-data flops held at their SRAM pins during global
                    placement; calibration table gathered into the north-east
                    gap and the colour map out of it, then incremental
                    placement
Clock tree          SRAM clocks moved up the tree to lead their read flops by
                    0.6 ns; one buffer of drive 2 before the lanes' first stage
Routing             none
Routed ECO          setup repair on sign-off's parasitics (0.05 ns margin)
                    before the hold repair, resized cells' nets rerouted;
                    1.2's clock leaf resizing is not used, since it would pull
                    the moved groups back into one window
Finish, GDS         none
Checks              clock check by group and clock-tree slew, TopMetal2
                    spacing, the grade's target bars, equivalence, scan shift
                    and four-state reset on the grade's netlists
=================== ==========================================================

Sign-off runs under ``signoff/darling_oxi_125.toml``, with the grade's
locked limits and a frozen table holding the ports and the pin order of
release 1.2's final DEF.
