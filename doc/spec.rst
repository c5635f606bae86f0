==========================================
Darling-OXI oxygen-saturation engine
==========================================

.. sectnum::

Design
======

Darling-OXI turns a live narrowband (473 nm) field and the replayed
white-light field of a frame-sequential endoscope into an RGBA overlay of
oxygen saturation. Each narrowband 8 x 8 block is matched against the
white-light green channel by a full SAD search. The white-light pixels are
then read at the block's best offset, a calibration table maps the two log
ratios to a saturation code, and the result is smoothed, coloured and sent
out one pixel per cycle.

The block is hardened as one flat IHP SG13G2 macro, ``darling_oxi``, with a
single sign-off level of the same name. It runs on ``core_clk`` at 111 MHz
(9.009 ns) and has an APB3 slave on ``pclk`` at 50 MHz, asynchronous to
``core_clk``. It holds eleven RM_IHPSG13_1P_1024x64_c2_bm_bist, one
RM_IHPSG13_2P_1024x32_c2_bm_bist and about 100,000 standard cells.

The ports, the registers and the outcome of every conflict between
requests are given in the Darling-OXI interface specification.

Video timing and latency
========================

Field and line grid
-------------------

A field is 960 x 540 pixels. The first narrowband beat of a field carries
``s_nb_tuser``, and the cycle in which it is sampled is cycle 0 of the field.
Narrowband line y (0 to 539) is 960 consecutive beats that start exactly at
field cycle 1,646 y, and its last beat carries ``s_nb_tlast``. A line period
is therefore 1,646 cycles and 24 line periods are 39,504 cycles.

The sensor runs at 120 Hz, so a nominal field lasts 925,000 cycles, which
is 561 line periods and 1,594 cycles. The next legal ``s_nb_tuser``
re-phases the grid. The shortest field that the bands allow is 924,600
cycles, derived under `Latency and derived bounds`_.

White-light line y carries the same row of the replayed field. Its first
beat must be sampled at an offset of -64 to +64 cycles from cycle 0 of grid
line y (field cycle 1,646 y), both ends included. The white-light stream has its own ``s_wl_tuser`` on
the first beat of its row 0 and ``s_wl_tlast`` on the last beat of each
line, and white-light rows are counted from these alone.

Timers
------

The following table lists the two timers and what each runs.

============== ================================== ==============================================
Timer          Started                            Runs
============== ================================== ==============================================
Input timer    at each legal ``s_nb_tuser``       band writes, the search, the ratio path
Output timer   exactly 39,504 cycles later        the smoother's output, the colour map, egress
============== ================================== ==============================================

The output timer of one field runs on to its line 539, which falls in the
first two line periods of the next field, beside that field's input timer.

The following table gives the schedule in lines of the input timer.

=========================================== =================================================
Step                                        Line of the input timer
=========================================== =================================================
Narrowband and white-light row y written     y
Search of block row b (rows 8b to 8b+7)      starts at line 8b+16, cycle 0
Ratio row r computed                         r+22, started a fixed lead before that line
Overlay row y leaves                         y+24 (line y of the output timer)
=========================================== =================================================

The search of block row b starts at line 8b+16 rather than 8b+15, because
a white-light line that starts 64 cycles late writes word 0 of row 8b+15
after the window loader would have read it.

Latency and derived bounds
--------------------------

Overlay pixel (x, y) is taken at the rising edge of ``core_clk`` 39,504
cycles after the edge that sampled narrowband pixel (x, y), in field cycle
39,504 + 1,646 y + x.
Output row y is smoothed from ratio rows y-2 to y+2, so ratio row y+2 is
computed a fixed number of cycles ahead of output row y. That number covers
the ratio pipeline, the smoother's two-pixel look-ahead, the colour map and
the output register.

Ratio row 539 is computed in line 561, which starts at field cycle 923,406,
and is the last work of the input timer for a field. Its band reads end by
field cycle 924,366, and the smoother then holds every row that output rows
538 and 539 need. The earliest white-light write of the next field can come
64 cycles before that field starts. A field start at field cycle 924,600 or
later therefore leaves the old field's reads complete, and 924,600 is the
shortest legal field. There is no longest field. The input timer keeps
counting blank lines after line 561 until the next legal start, and its
field cycle count stops at 924,600.

Edge replication
----------------

Rows and columns beyond the field are replaced by the nearest edge row or
column, in the search window, the narrowband block, the displaced reads and
the smoothing alike. Block row 67 covers rows 536 to 543, and rows 540 to
543 repeat row 539. In every formula below, a pixel read at (x, y) outside
0 <= x <= 959, 0 <= y <= 539 reads (clamp(x, 0, 959), clamp(y, 0, 539)).

Processing
==========

Log conversion
--------------

Each 10-bit value v (narrowband, red, green) is converted to an 8-bit log2
in 4.4 fixed point, L(v). For v = 0, L(v) = 0. Otherwise the integer part is
the leading-one position p (0 to 9), and the fraction is F[i], where i is
the four bits below the leading one, zero-filled when p < 4
(i = (v << (4 - p)) & 15 for p < 4, else (v >> (p - 4)) & 15).
F[i] = round(16 log2(1 + i/16)), which gives the following table.

==== == == == == == == == == == == == == == == == ==
i     0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
F     0  1  3  4  5  6  7  8  9 10 11 12 13 14 15 15
==== == == == == == == == == == == == == == == == ==

The stored channels are the narrowband log N = L(nb), the green log
G = L(green), and the log ratio Q = clamp(L(red) - L(green), -128, 127), a
signed byte.

Motion search
-------------

Block (bx, by), 0 <= bx < 120, 0 <= by < 68, is the narrowband 8 x 8 block
at x = 8bx to 8bx+7 and y = 8by to 8by+7. For a candidate offset (dx, dy)
its SAD is the sum over the 64 pixels of \|N(x, y) - G(x+dx, y+dy)\|, a value
of at most 16,320 (14 bits).

The candidates are dy = -8 to +8 and dx = -LANES/2 to LANES/2-1, in raster
order (dy first, then dx). The block's best offset is the candidate with the
smallest SAD, and a tie goes to the earlier candidate in that order. With
LANES = 24 there are 408 candidates (544 at 32). The best SAD is kept with the offset.

Ratio and calibration
---------------------

For pixel (x, y) in block (bx, by) = (x/8, y/8) with best offset (dx, dy),
the displaced pixel is (x+dx, y+dy), clamped. The two indices are

* a = clamp(N(x, y) - G(x+dx, y+dy) + 128, 0, 255)
* b = Q(x+dx, y+dy) + 128 (0 to 255)

The calibration table holds 16 x 16 codes C[i][j] of 7 bits. Its cell is
i = a >> 4, j = b >> 4, and the weights are wa = a & 15, wb = b & 15. The
upper neighbours are i1 = min(i+1, 15) and j1 = min(j+1, 15), so cell 15 is
its own upper neighbour on both axes. Each code is widened to 8 bits by bit
replication, E = (C << 1) | (C >> 6), so code 127 is 255. The ratio pixel is

  P = (E[i][j] (16-wa)(16-wb) + E[i1][j] wa (16-wb)
       + E[i][j1] (16-wa) wb + E[i1][j1] wa wb + 128) >> 8

P is the weighted mean rounded half up, and it never exceeds 255.

Smoothing and colour
--------------------

The smoother applies [1 4 6 4 1] in both directions over the ratio pixels,
with edge replication, and divides by 256 rounding half up:

  S(x, y) = (sum over i, j in -2..2 of w(i) w(j) P(x+j, y+i) + 128) >> 8

with w = 1, 4, 6, 4, 1. The colour map index is S >> 2, and the map's
24-bit entry gives red, green and blue. Alpha is 255, or 0 where

* the best SAD of block (x/8, y/8) exceeds the threshold register, or
* an input error forced it to zero (section 6).

Motion count
------------

From revision 1.1 the engine counts, for the host, the blocks of each field
whose best SAD exceeds the threshold, and presents the count in the
``MOTION`` register of the interface specification. A block is counted when
its alpha flag is written, from the same comparison that sets the flag. The
flag of block (bx, b) is written at the rising edge T of field cycle
1,646 (8b + 16) + 281 + 68 bx (+ 201 in place of + 281 at LANES = 16), that
is 281 cycles (201 at LANES = 16) after its block row's search starts for
block 0 and every 68 cycles after. The comparison is made at edge T - 1 with the ``THRESHOLD``
value held since edge T - 2. The last block, (119, 67), is written at field
cycle 916,965 (916,885 at LANES = 16), and the count of the field is loaded
into ``MOTION`` at that same edge, together with that block. This is at
least 7,635 cycles before the shortest legal field ends, so every field that
runs to its end is counted whole.

Memories and access frames
==========================

Band words hold eight consecutive pixels of one row, pixel x in byte
x mod 8 (bits 8(x mod 8)+7 to 8(x mod 8)), so a row occupies 120 words.
The following table lists the memory groups.

================ ============ ===== ============================================ ============
Group            Macro        Count Contents                                     Row slot s
================ ============ ===== ============================================ ============
Narrowband band  1P 1024x64   3     24 rows of N, vector store in words 960-1023 y mod 24
Green band       1P 1024x64   4     32 rows of G                                 y mod 32
Ratio band       1P 1024x64   4     32 rows of Q                                 y mod 32
Line store       2P 1024x32   1     ratio rows y-1 to y-4, one byte each, word x
================ ============ ===== ============================================ ============

Slot s lives in SRAM s/8 at address (s mod 8) x 120 + x/8. Each band group
runs a fixed eight-cycle access frame in which every cycle has one owner, so
no request waits. In the green frame the writer owns one slot, the ratio
path two and the window loader five. In the ratio frame the writer owns one
and the ratio path two. In the narrowband frame the writer owns one, the
ratio path two, the vector store one and the block loader four.

The window loader needs 120 words at the start of a block row (24 rows of
five words) and 24 words for each later block, which its five slots give in
192 and 39 cycles against the block's 68. The ratio path reads two green
and two ratio words for every eight pixels, because the displaced eight
pixels of a block usually span two words.

SRAM read data is registered in a flop placed at the macro's pins before
any logic. In the line store the write of word x follows its read by two
cycles, because the macro does not define a read and a write to one address
in the same cycle.

The bands keep every row that is still needed. Narrowband row y is last read
at line y+22 and is overwritten at line y+24. White-light rows r-8 to r+8
are read at line r+22, while the writer is at row r+22 or r+23. Offsets of
block row b are written from line 8b+16 and read until line 8b+29, so two
rows of offsets are kept. Alpha flags of block row b are read until line
8b+31 of the input timer, so at least two rows of flags are kept, in flops.
Each flag is computed when its block's search ends, from the ``THRESHOLD``
value of that cycle, so a write to ``THRESHOLD`` acts on the blocks searched
after it lands.

Clocks, resets and modes
========================

The following table lists the clocks.

=============== ============== =============== ================================================
Clock           Period (func)  Period (shift)  Domain
=============== ============== =============== ================================================
``core_clk``    9.009 ns       20 ns           everything but the APB slave
``pclk``        20 ns          20 ns           the APB slave and its half of the handshake
=============== ============== =============== ================================================

Setup uncertainty is 270 ps and hold uncertainty 50 ps, with 5% OCV. Setup
is closed at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners. The two sign-off modes are ``func`` (``scan_mode`` and ``scan_en``
at 0) and ``shift`` (both at 1, each clock at 50 MHz).

Every register is scanned. There are 16 chains, 15 on ``core_clk``
(``scan_in[0]`` to ``scan_in[14]``) and one on ``pclk`` (``scan_in[15]``), so
no chain mixes clocks, and no chain ends on a synchronizer's first stage.
The scan ports have 5 ns input and output budgets in mode ``shift``. Clock gates are sg13g2_slgcp_1 behind a wrapper, with the test
enable on ``scan_en``. Each reset has a synchronizer, and in scan mode the
synchronized reset is replaced by the reset pin.

APB accesses to core registers cross by a four-phase request and
acknowledge handshake. The resets, their minimum lengths and the outcome of
every access that meets a reset are given in the interface specification.

Input errors
============

A line start is a valid beat that carries ``tuser``, or follows a beat with
``tlast``, a line's 960th beat or a cycle without a beat on the same stream.
A line ends at ``tlast``, at its 960th beat or at a gap, and a beat with
``tuser`` always starts a new line. White-light rows advance only at
``tlast``. The input checks set sticky status bits while the engine runs,
and none while it is idle, but for those of a start that proves clean. The
following table lists the checks.

================= ====================================================================
Status bit        Condition
================= ====================================================================
``LINE_LENGTH``   a line's ``tlast`` is not on its 960th beat, or a beat is missing
                  inside a line, on either stream
``LINE_GRID``     a narrowband line start that is not at cycle 0 of a grid line
                  0 to 539
``NB_MISSING``    no narrowband line start at cycle 0 of a grid line 0 to 539
``WL_WINDOW``     no white-light line start for row y (1 to 539) from cycle -64 to
                  +64 of grid line y, or a white-light line start outside that window
``SHORT_FIELD``   a ``s_nb_tuser`` before field cycle 924,600
================= ====================================================================

Each error is charged to the line L of the input timer in which it is
detected, except that an error detected in the last eight cycles of a line
(cycles 1,638 to 1,645) is charged to the next line, because the first beat
of the next output row is already on its way to the port. The following
table gives the line of detection.

================= ====================================================================
Status bit        Detected in
================= ====================================================================
``LINE_LENGTH``   the line of the early ``tlast``, the missing beat, the 960th beat
                  without ``tlast``, or the beat with ``tuser`` that cuts the line
``LINE_GRID``     the line in which the stray line start is sampled
``NB_MISSING``    grid line y, at its cycle 0
``WL_WINDOW``     grid line y at its cycle 65 for a missing start, else the line in
                  which the stray start is sampled
``SHORT_FIELD``   the line in which the early ``s_nb_tuser`` is sampled
================= ====================================================================

An error detected in input line L forces alpha to zero on every overlay row
y >= L-23 of that field, that is on every output row that starts after line
L ends. The colour of a beat whose alpha is forced to zero by an input error
is not specified. The schedule keeps running and every output line stays
complete.

A ``s_nb_tuser`` before field cycle 924,600 sets ``SHORT_FIELD`` and
restarts neither timer, so the old field finishes with complete lines and
its remaining rows have alpha zero. The engine restarts at the next legal
field start.

Field starts and engine state
=============================

A field start is legal when the engine is idle, or when it falls at field
cycle 924,600 or later. It is clean when it is legal and a ``s_wl_tuser``
is sampled from 64 cycles before it to 64 cycles after it. Row 0 of the
white-light stream is judged by this rule alone. A ``s_wl_tuser`` sampled
from field cycle 65 to 924,535 of a running field is flagged as
``WL_WINDOW`` at once. One sampled later is judged only by the next field
start, which is then not clean if it falls more than 64 cycles away.
White-light lines outside their window are not written to the bands, so a
stray line never overwrites a row that is still in use.

After a core reset the engine is idle and emits nothing. The first clean
field start makes it run, and ``RUNNING`` in ``STATUS`` then reads 1 until the
next core reset. A running engine starts both timers at every legal field
start. A legal start that is not clean sets ``WL_WINDOW`` in line 0, so
every row of that field has alpha zero, and the next clean start restores
it. While idle, a start that is not clean starts nothing and sets no bit.
The input checks also cover a white-light row 0 that begins up to 64 cycles
before a clean field start, and the cycles between a narrowband start and a
later white-light start. An error found there is charged to line 0 of that
field.

The video inputs are ignored while ``core_rst_n`` is low and at the first
four rising edges of ``core_clk`` after it rises. A beat sampled at the fifth
edge or later is taken.

Floorplan
=========

Outline and regions
-------------------

The die is a 3:2 rectangle sized in `Area and outline`_, and the core lies
20 um inside each edge. This section gives the floorplan of releases 1.0
and 1.1. Release 1.2 lays the same RTL out in a die of 3,072 x 2,048 um
with G2 in the north strip and 10 um halos, as its own plan gives
(Darling-OXI revision 1.2 compact outline, SRAM arrangement). The SRAMs stand along the die edges, so the middle
of the core holds the search logic and no signal needs to cross an SRAM
from north to south. The following table gives the regions.
The SRAM regions fix the macros, and the other regions guide placement.
Coordinates are given before the core is rounded to the row grid.

============ ======================== ============= ========= ===================================================
Region       x (um)                   y (um)        Free area Contents
                                                    (mm2)
============ ======================== ============= ========= ===================================================
West pair    20 to 773                553 to 2132   0.13      NB0, NB1, NB2 and G3, with their capture flops
East pair    2455 to 3208             20 to 1599    0.13      R0 to R3, with their capture flops
North strip  793 to 1578              1795 to 2132  0         G0
South strip  793 to 2372              20 to 357     0         G1 and G2
Centre       793 to 2455              377 to 1775   2.32      window, lanes, minimum select, block, search control
                                                              and loaders
South-west   20 to 773                20 to 533     0.12      line store, smoother at its pins, ingress
North-east   1598 to 3208 (2455 to    1619 to 2132  0.69      APB slave, calibration table, ratio path, alpha
             3208 below y 1775)                               flags, colour map, egress
============ ======================== ============= ========= ===================================================

The free area of a region is its area less its SRAMs. At the estimate in
`Area and outline`_ the centre holds 1.41 mm2 of cells in 2.32 mm2, which is
61% and above the 56% of the whole core, because the window and the lanes
cannot leave it. The cell utilization of each region is reported at
placement.

Only the calibrated pixel stream, from the north-east to the smoother, and
the smoothed pixel stream, back to the colour map, cross the die between the
south-west and the north-east.

SRAM placement
--------------

Each SRAM has all its signal pins on one long edge, in Metal2, and blocks
Metal1 to Metal4. Every SRAM has a placement halo of 20 um, and its capture
flops are placed against the halo on the pin edge. Signals cross an SRAM
only in the east-west direction, on Metal5. A north-south crossing would need
TopMetal1, which carries the power grid, so it is never used.

The following table gives the position and orientation of each SRAM.

============ ================ ================================== =========== ==============
SRAM         Group            Position                           Orientation Pin edge faces
============ ================ ================================== =========== ==============
NB0          narrowband band  west pair, west column, north      R90         east
NB1          narrowband band  west pair, west column, south      R90         east
NB2          narrowband band  west pair, east column, south      R270        west
G3           green band       west pair, east column, north      R270        west
R0           ratio band       east pair, west column, north      R90         east
R1           ratio band       east pair, west column, south      R90         east
R2           ratio band       east pair, east column, north      R270        west
R3           ratio band       east pair, east column, south      R270        west
G0           green band       north strip                        R0          south
G1           green band       south strip, west                  MX          north
G2           green band       south strip, east                  MX          north
Line store   line store       south-west corner                  MX          north
============ ================ ================================== =========== ==============

In each pair the two columns face an 80 um channel, and the two macros of a
column are 10 um apart. The 40 um of rows left in the channel between the
halos hold the capture flops and the access frame registers of its four
SRAMs. Its signals reach the centre over the
inner column on Metal5, and the west channel opens at its south end to the
ingress, the east channel at its north end to the ratio path.

Window and lanes
----------------

The window lies across the middle of the centre, with its 40 columns running
west to east and its 24 rows north to south. Even lanes sit in a row above
it and odd lanes in a row below it, each lane centred over the eight columns
that it reads, so each pair-register bit reaches at most eight neighbouring
lanes. The block's row pair is driven along both rows of lanes, and the lane
sums meet at the minimum select beside the middle of the window.

Even blocks search the row offsets upward and rotate the window up, and odd
blocks search downward and rotate it down, so every block ends in the
rotation in which the next one starts. A block boundary is then a plain
shift by eight columns, and no window bit is fed from further than the next
row or the next word. On a downward block an equal SAD also replaces the
running best, because the later candidate in search order is then the
earlier in raster order.

Pins
----

The following table gives the pin edges. Pins on the west and east edges are
on Metal3, and pins on the north edge are on Metal2.

==================================================== ====== ===========================================
Pins                                                 Edge   Span
==================================================== ====== ===========================================
``s_nb_*``, ``s_wl_*``                               west   south-west region, above the line store
``m_ov_*``                                           east   north-east region, above the east pair
``apb_*``, clocks, resets, ``scan_*``                north  north-east region
==================================================== ====== ===========================================

Power grid
----------

The grid carries VDD and VSS at 1.2 V on Metal5 and TopMetal1. TopMetal1
straps run north to south over the whole macro, 2.2 um wide, one of each
net every 36 um, so that every row piece in the 40 um of rows of a pair
channel meets a strap of each net. The standard-cell rails on Metal1 reach
them through stacked vias at every crossing. Metal5 straps, 2.0 um wide at
a pitch of 45.36 um, run east to west over G0, G1, G2 and the line store,
where they cross the vertical Metal4 supply stripes, and connect to
TopMetal1 above. Elsewhere Metal5 is left to signals, because the rails
reach TopMetal1 directly and the centre needs the tracks.

On the eight rotated SRAMs the Metal4 supply stripes run east to west,
parallel to Metal5, so a Metal5 strap would meet them only by chance. There
the TopMetal1 straps connect to the stripes through stacked vias on a Metal5
pad, with at least two straps of each net over every macro. VDD connects to
both the VDD! and the VDDARRAY! stripes. The short VDD! stripes of every
SRAM lie only in the band along its pin edge (38 um deep on the 1P, 47 um on
the 2P), so one VDD strap is placed over that band on each SRAM.

The TopMetal1 straps are the macro's supply pins. TopMetal2 is left to the
chip, and the macro draws no TopMetal2 shape.

Budgets
=======

Area and outline
----------------

The following table gives the area estimate by unit, in synthesized and
scan-replaced cells. It is checked against the first synthesis.

======================================== ====== ======= ==========
Unit                                     Flops  Cells   Area (mm2)
======================================== ====== ======= ==========
Window, staging strip, pair register      9,800  24,000  0.81
Lanes (32)                                1,700  42,000  0.47
Minimum select, search control, block     1,700   6,000  0.13
Calibration table and ratio path          2,300   8,000  0.19
Smoother, colour map, egress              2,000   6,000  0.16
Ingress, bands, alpha flags, APB          2,100   7,000  0.17
Clock, scan enable and reset trees                8,000  0.06
Total                                    19,600 101,000  1.99
======================================== ====== ======= ==========

At 63.5 um2 for a scan flop (sg13g2_sdfrbpq_1) the 19,600 flops alone take
1.24 mm2, so the total is a floor rather than a ceiling.

The following table gives the SRAM areas from the macros' LEF sizes.

=============== ================== ========== ===== ==========
Macro           LEF size (um)      Area (mm2) Count Total (mm2)
=============== ================== ========== ===== ==========
1P 1024x64      784.48 x 336.46    0.2639     11    2.9034
2P 1024x32      685.49 x 385.37    0.2642     1     0.2642
All SRAMs                                     12    3.1676
=============== ================== ========== ===== ==========

Standard cells cover 56% of the core area less the SRAMs, so the core needs
1.99 / 0.56 + 3.17 = 6.72 mm2. A 3:2 die with a 20 um margin then comes to
3,228 x 2,152 um (6.95 mm2), whose core of 3,188 x 2,112 um (6.73 mm2) holds
2.00 mm2 of cells at 56%. The largest 3:2 die under the 7 mm2 ceiling is
3,240 x 2,160 um, which holds 2.03 mm2 of cells at 56%, so the cell area can
grow by about 2% before the ceiling is reached. The outline is set again
from the first synthesis, and the SRAM regions keep their sizes at the die
edges while the centre and the north-east take up the change.

Timing
------

All budgets are at the slow corner (1.08 V, 125 C). A register-to-register
path on ``core_clk`` has 9.009 ns less 0.27 ns of uncertainty and 0.30 ns of
scan-flop setup, which is 8.44 ns, or 8.04 ns of clock-to-output, logic and
wire after the 5% late derate.

The following table derives the SRAM read margins from the kit's slow-corner
Liberty, at 0.19 ns of clock slew and 10 fF on each data output.

================================= ============ ============
Item (ns)                         1P 1024x64   2P 1024x32
================================= ============ ============
Clock period                      9.009        9.009
Access time, clock to data out    7.364        7.497
Access time with 5% OCV           7.732        7.872
Setup uncertainty                 0.270        0.270
Capture flop setup                0.300        0.300
Margin                            0.707        0.567
================================= ============ ============

At the worst entry of the Liberty tables (0.60 ns slew, 64 fF) the margins
fall to 0.48 ns and 0.34 ns. The capture flops therefore sit at the pins,
where the load stays near 10 fF, and each SRAM's clock branch splits from its
capture flops' branch close to the macro, so that little of the read path's
clock is unshared.

The 4:1 row-pair select loads the pair register in a stage of its own. Each
lane then has two stages. The first holds the wire from the pair register
to up to eight lanes, the broadcast of the block's row pair, the 16
absolute differences and two adder levels. The second holds the two
remaining adder levels and the 14-bit accumulator.

The minimum select has three stages. The first carries the lane sums to the
middle and makes two compare levels, the second makes the remaining levels,
and the third compares with the running best of the block. Each level is a
14-bit compare and a select of SAD and lane number. A result is due only
every fourth cycle, but the select is pipelined to avoid a multicycle
exception.

A bus between regions that do not touch has a register at each end and one
in the middle, which keeps each hop under 2 mm of wire. This covers the
narrowband and green words from the west pair and the green words from G1
and G2 to the ratio path, the write words from the ingress to the east pair and to G0, and
the two pixel streams between the south-west and the north-east. These
registers are fixed stages of the pipeline, and the fixed lead of the ratio
path covers them, so the latency stays exact.

The following table gives the port budgets in mode ``func`` and the time
that each leaves inside the macro, after the uncertainty and, for inputs,
the setup of the port register.

======================== ================= ======== ======== ===========================================
Ports                    External delay    Period   Inside   Path inside
======================== ================= ======== ======== ===========================================
``s_nb_*``, ``s_wl_*``   3.6 ns input      9.009 ns 4.84 ns  pin to the input registers at the west edge
``m_ov_*``               4.5 ns output     9.009 ns 4.24 ns  output registers at the east edge to the pin
``apb_*`` inputs         9 ns input        20 ns    10.43 ns pin through the APB decode
``apb_*`` outputs        9 ns output       20 ns    10.73 ns read select and ready to the pin
======================== ================= ======== ======== ===========================================

The external delays are counted from the mean clock arrival at the port
registers. Their minimum is 0 ns, so hold at a port register needs only the
register's hold time and 50 ps.

IR drop
-------

The static drop on each net is held to 3% of 1.2 V, which is 36 mV. The
grid is planned for an estimated 150 mW at the typical corner, or 125 mA in
each net. With one TopMetal1 strap of each net every 36 um, a strap carries
1.4 mA along 2,112 um of 2.2 um width, which is 20 ohm at 0.021 ohm per
square. Its drop is 14 mV when it is fed from one end and 3.6 mV when fed
from both. The Metal1 rail between two straps of one net adds less than
0.1 mV at twice the mean current density, so the rest of the 36 mV is left
for the via stacks and the peaks in the centre.

Sizing parameter
================

LANES sets the horizontal search range to -LANES/2 to LANES/2-1 and may be
any even number from 16 to 32. For a block whose first column is x0, lane j
holds the column offset j-LANES/2 and reads columns x0+j-LANES/2 to
x0+j-LANES/2+7. The window spans whole band words, x0-16 to x0+23 (40
columns) for LANES from 18 to 32 and x0-8 to x0+15 (24 columns) at 16. One
block takes 68 cycles at any lane count, so the schedule does not depend on
LANES, except that at LANES = 16 the narrower first fill brings every flag
write and the ``MOTION`` update 80 cycles earlier (see `Motion count`_).
Each lane is estimated at about 1,300 cells and 0.015 mm2.

The first synthesis uses LANES = 32. LANES is then set to the even value
whose synthesized cell count comes nearest 100,000, provided that the outline
at 56% stays under 7 mm2 (see `Area and outline`_). If LANES is frozen at a
value other than 32, the testbench runs at that value against the model.

The RTL is frozen at LANES = 24, which gives a search range of -12 to +11
columns and 408 candidates a block. Trial syntheses gave 95,298 cells at 22
lanes, 99,700 at 24, 103,409 at 26 and 116,528 at 32, so 24 comes nearest
100,000 cells. The following table gives the frozen figures, each with the
run that made it.

=============================== ================================ ================================
Item                            Value                            Run
=============================== ================================ ================================
LANES                           24                               run r02, commit 7981574
Cells at trial synthesis        99,688                           run r02, commit 7981574
Cell area at trial synthesis    1.707 mm2                        run r02, commit 7981574
Cell area after scan insertion  1.982 mm2                        run r02, commit 7981574
Die at 56% utilization          3,222 x 2,148 um, 6.921 mm2      run r02, commit 7981574
=============================== ================================ ================================

From the freeze on, a change of the RTL needs a reason from a report, a
review finding or a failing test.

Verification and sign-off
=========================

Reference model and testbench
-----------------------------

A bit-exact reference model of sections 2 to 7 writes the stimulus and the
expected overlay and register values of each run. The self-checking
top-level testbench is written from this specification apart from the RTL.
It drives both streams and the APB, and compares every overlay beat with the
model in data and in cycle. A beat whose alpha is forced to zero by an input
error is compared in alpha only. Runs are selected with ``+test=NAME``, and
the Darling-OXI design review lists them with the failing case that each
covers.

The sustained run, ``+test=workload``, streams video through the engine with
loaded tables and gives the switching activity for the power and IR-drop
checks. The following table gives the two figures that it prints.

======================================= ========================================================== =========
Line                                    Meaning                                                    Required
======================================= ========================================================== =========
``FIGURE latency_cycles N``             the latency of every overlay beat, the same for all beats  39,504
``FIGURE overlay_beats_per_line N``     the smallest count of overlay beats in one output line     960
                                        period
======================================= ========================================================== =========

From revision 1.1 the testbench also reads ``MOTION``. The short runs read
it in mid-field and after each reset, where it must be 0, and around each
reset's end as the interface specification gives it, and ``+test=apb``
writes it. Every long run reads it after each field that reaches its update
point, and the long run ``+test=motion`` streams four fields with a
threshold that about a quarter of the blocks exceed, a ``THRESHOLD`` write
between two block rows, an APB reset, a short start, a core reset in mid
field, and twelve reads back to back across each update, of which each must
return the old or the new count whole.

From revision 1.5 the testbench also writes and reads ``CTRL``. Each
``CTRL`` write starts on a chosen ``pclk`` edge, and the case generator
gives the edge L at which it lands, so the beat that the compositor takes
at edge L + 1 must carry the old alpha and the one taken at edge L + 2 the
new. The generator places the request at the ``pclk`` edge that ends the
setup phase, as the interface specification (APB crossing) gives it, and
``+test=skew`` confirms it with 22 ``THRESHOLD`` writes that land from
five edges before to five edges after edge T - 2 of a block's flag, on
``pclk`` edges of either phase, whose blocks must follow the rule of the
Motion count section of the interface specification. ``+test=workload``
sets and clears ``BLANK`` in mid-line twice, the second time within one
line, writes the value held once, and prints the same two figures.
``+test=skew`` also holds ``BLANK`` across an APB reset, after which the
first access reads it as 1. ``+test=drops`` sets it before a core reset in
mid-row, its first access after the reset fails with ``apb_pslverr``, one
five cycles later reads 0, and the next field leaves with alpha from the
flags. ``+test=short_field`` clears ``BLANK`` with a write in flight across
the short start, ``+test=resets`` reads its reset value from a random
initial state, and ``+test=apb`` checks bits 31 to 1 and that no other
register writes ``CTRL``. The long run ``+test=blank`` holds ``BLANK`` over
a field's ``MOTION`` update, whose count must be exact, writes it across the
next field start, and changes it on rows 538 and 539 of the old field after
that start. ``+test=field_change`` sets ``BLANK`` with a write that lands
two edges before the compositor takes pixel (0, 0) of its second field,
clears it in row 0 and sets it again in row 539 of that field, and clears
it with a write placed the same way for the third field, so that each
pixel (0, 0) is the first beat with the new value and pixel (959, 539) of
the field before, whose alpha is live, keeps the old one.

From revision 1.6 the testbench also runs the memory test. ``+test=mbist``
starts it in mid-line while video runs and checks every register against
the model, the overlay held off from the edge after the start, ``DONE`` at
the landing edge plus 40,974 cycles with ``PASS`` and no fail bit, and then
the video run after the core reset with its latency and 960 beats a line.
``+test=mbist_events`` works the event table of the interface
specification, and ``+test=mbist_fault`` arms a stuck-at fault in the SRAM
simulation model of NB1 by plusargs and checks ``MBIST_FAIL`` and
``MBIST_FIRST``. The fault bench (``make mbist-faults``) injects faults of
each class of the plan into the SRAM models, in several memories and on
both ports of the line store, and judges each against an independent model
of the March passes.

Case sets and the core period
-----------------------------

The reference model runs in core cycles, but the APB programme is timed in
``pclk`` cycles, so a case set is made for one ``core_clk`` period. The
generator ``tests/gen_cases.py`` writes the set in ``tests/cases`` at the
specified 9.009 ns, and with ``--period 8.0`` the set in ``tests/cases_8ns``
for the 125 MHz speed grade. Each set holds ``period.hex``, its period in
ps, and the testbench stops with ``BENCH FAIL`` when ``+period_ns`` differs
from it. A run reads the set named by ``+cases=FOLDER``, and
``tests/cases`` without it.

Video lines, core resets and register accesses are placed in core cycles
and fall on the same cycle at either period, so their expected output is
the same. An APB reset is placed on ``pclk`` edges, so at 8.0 ns the APB
resets of ``+test=skew`` and ``+test=resets`` fall on other edges, at most
two core cycles from where they fall at 9.009 ns, with the same expected
output. In revision 1.1
the last field of ``+test=motion`` starts a table load after a core reset,
and the load's length in core cycles follows the period, so at 8.0 ns that
field and its reads come 1,547 cycles later. The generator prints every
record that differs from the 9.009 ns set, and ``make cases-check`` makes
both sets again and compares them with the committed ones.

Each run prints how many APB accesses completed with each length of access
phase, which the handshake's synchronizers set. The following table gives
the counts of the sustained run at the two periods. At 8.0 ns the relative
phase of the two clocks repeats every 40 ns (five core cycles, two ``pclk``
cycles), while at 9.009 ns it drifts through every value, so at 8.0 ns
nearly every access meets the same phase and takes 6 cycles. Around its
resets, ``+test=resets`` has one access of 8 cycles at 8.0 ns, against at
most 7 at 9.009 ns, well within the testbench's limit of 15.

========================= ========= ===================== =====================
Sources                   Period    Access phase 5 cycles Access phase 6 cycles
========================= ========= ===================== =====================
Release 1.0               9.009 ns  102                   225
Release 1.0               8.0 ns    3                     324
Release 1.1               9.009 ns  103                   225
Release 1.1               8.0 ns    4                     324
========================= ========= ===================== =====================

Mutants
-------

The sign-off command draws single-bit mutants of the RTL and requires the
short runs to catch 26 of 30 drawn over all modules and 14 of 20 drawn in
control logic. The run ``+test=stray_start`` was added for two mutants
that the other short runs missed. It places a stray white-light start 32
cycles before a grid line, which is charged to the line before, and gives
two block rows that share an alpha flag bank different flags from column 64
on. The following table lists the mutants of the draw that no short run
catches, with the reason.

=============================================== ==============================================================
Mutant                                          Reason
=============================================== ==============================================================
``read_b_q`` of the narrowband band loses its   No output can differ within the input contract. The register
reset                                           loads its zero input at the first edge inside a reset, and the
                                                one extra capture that it can allow is never loaded, because
                                                the loader takes captures only under ``read_c_q`` and the
                                                ratio path only the capture of its own read. It differs only
                                                with ``scan_mode`` high and a reset shorter than one clock.
``start_q`` inverted as the condition of the    It shows only when a field start arrives while the last rows
output timer's parity update                    of the previous field are leaving, which needs a field of at
                                                least 924,600 cycles. The long run ``unclean_start`` fails
                                                with the mutant applied by hand (row 539 loses its alpha),
                                                but the long runs are outside the 40 s budget of the mutant
                                                check.
=============================================== ==============================================================

In revision 1.1 the same draw takes one mutant in the new logic,
``last_q`` inverted, which ``+test=workload`` catches through its
``MOTION`` read, and the same two survivors as above. The short runs never
reach an update, so the count itself is checked by the long run
``+test=motion``, which fails on two faults planted in the count by hand:
the count loaded one block early, and the count in progress kept through a
core reset.

Sign-off
--------

The sign-off level ``darling_oxi`` is configured with the locked limits of
this specification, two modes, ``func`` and ``shift``, and two clocks,
``core_clk`` and ``pclk``. The sign-off command (``signoff``) checks
function, logic, timing, layout and the kit's DRC and LVS decks. CI runs the
testbench, the flow through detailed routing, equivalence checking of the
routed netlist against the RTL, the early check on the placed design, and
the floorplan and scan target check. ``make signoff`` rebuilds the macro
from a clean checkout to GDS and runs the sign-off command and the
project's own checks. The macro is one level, so no flat timing across a
hierarchy is needed.

Revision 1.1 is an ECO on the 1.0 layout, planned in the Darling-OXI
revision 1.1 ECO plan. It is signed off under the configuration
``darling_oxi-motion``, with the same locked limits, the patched sources'
testbench and a frozen table on the 1.0 layout. ``make eco-motion-signoff``
rebuilds 1.0, applies the ECO and runs the sign-off command and the
project's own checks on the ECO layout. CI adds the 1.1 testbench and
mutants, its long runs, the ECO stage on the flow's database, the layout
check of the ECO and equivalence of its netlist with the patched RTL.

Revision 1.5 adds ``CTRL`` and its ``BLANK`` bit to the 125 MHz grade as a
change in the metal layers alone, on the spare cells of release 1.4,
planned in the Darling-OXI revision 1.5 change plan. It is signed off under
the configuration ``darling_oxi_blank``, with the grade's locked limits,
the patched sources' testbench at 8.0 ns and a frozen table that keeps
1.4's base layers. ``make blank-signoff`` rebuilds 1.3 and 1.4, applies the
change and runs the sign-off command and the project's own checks on the
changed layout.

Revision 1.6 adds a memory built-in self-test of the twelve SRAMs, started
and read over the APB (interface specification, Memory test), and lays the
125 MHz grade out afresh with it in release 1.2's outline with 1.5's ports
and pins, planned in the Darling-OXI revision 1.6 memory test plan. It is
signed off under the configuration ``darling_oxi_mbist``, with the grade's
locked limits, the patched sources' testbench at 8.0 ns and a frozen table
that keeps 1.5's ports, pins, pin order and outline. ``make mbist-signoff``
rebuilds 1.3 to 1.5 and the new layout, and runs the sign-off command and
the project's own checks on it. The test's power and drop come from the
same checks on the testbench's test run (``make mbist-test-power``).

The following table lists the project's own checks.

=========================== =======================================================================================
Check                       Pass condition
=========================== =======================================================================================
Scan shift                  in mode ``shift`` on the final netlist, a pattern shifted into each of the 16 chains
                            comes out unchanged after as many cycles as the chain has flops
Four-state reset            in a four-state simulation of the final netlist from an unknown state, ``m_ov_tvalid``,
                            ``m_ov_tuser``, ``m_ov_tlast``, ``apb_pready`` and ``apb_pslverr`` are known while both
                            resets are held, before the first clock edge, and once both resets have acted
Floorplan and scan targets  on the placed design, the die size and aspect, the SRAM positions, orientations and
                            halos, the pin edges and layers, signals on Metal1 to Metal5 with no TopMetal2 shape,
                            and 16 chains each on one clock
Target report               the starting utilization less the SRAMs lies from 55.9 to 56.5% and the die is 3:2
                            within 0.5%, by the floorplan stage's outline report; clock tree figures are printed
                            without a bar
Region utilization          the cell utilization of each region is reported at placement
Clock-tree slew             only where the constraints limit clock-path slew, the slew at every pin of the clock
                            tree is within the limit at each corner and mode on the final layout; on the 125 MHz
                            grade's layout (1.3) every tree pin is read at the slow, typical and fast corners in
                            both modes against the grade plan's limits, and every register and SRAM clock pin is
                            held to 150 ps at the typical corner
Clock plan (1.3)            on the grade's final layout, every clock sink lies in its group's insertion window
                            with the group's spread, each SRAM leads its own read-data flops and the lanes' first
                            stage follows its launching registers by the grade plan's margins, at each corner in
                            both modes, on sign-off's parasitics without OCV
TopMetal2 spacing           in the final GDS, no TopMetal2 line lies closer than 5 um beside a line wider than
                            5 um over a run of more than 50 um, with the layer and rule read from the kit
``core_clk`` tree           skew and insertion delay at both corners are measured on the final layout and recorded
SRAM read paths             the slack of every SRAM read path at the slow corner is reported separately after
                            routing
ECO clock (1.1)             the clock arrival of each new register of revision 1.1 is reported at both corners
                            against the 1.0 register spread
Spare groups (1.4)          on the final layout, every spare input is on a tie net of its own group with at most
                            eight loads, no spare output is loaded, no spare pin is on a clock net or a net of the
                            design, every group holds the whole mix, every register lies within 200 um (Manhattan,
                            to the farthest cell of the group) of a complete group, and the spares take at most 2%
                            of the cell area; spare flops are on no scan chain, and the scan shift, clock and
                            floorplan checks leave them out by their name prefix
Used spares (1.5)           on the changed layout, every spare that the change uses has each output loaded, each
                            input on a net with one driver and, for a flop, its clock on a clock net; it joins the
                            scan shift, clock and floorplan checks as a register, and its chain grows by one.
                            Every other spare passes the 1.4 check. A group counts as complete while it holds a
                            free spare of every type, used and shut-in spares left out, and once a change has used
                            spares the reach of the groups left is reported, not judged
Metal-only change (1.5)     every cell of 1.4, fill included, keeps its master, place and orientation, every net
                            outside the change keeps 1.4's wiring exactly, and the XOR of 1.4's and 1.5's GDS layer
                            by layer shows shapes only on metal and via layers, none on a well, active, poly,
                            implant or contact layer
Hand-off views              the hand-off SDC of each mode, alone with the final netlist and SPEF, gives sign-off's
                            worst setup and hold within 0.5 ps at each corner; the LEF's pins, straps and
                            obstructions and the Liberty's arcs match the floorplan and the port budgets
Latency                     the testbench fails on any overlay beat off its cycle, and the workload's latency figure
                            is a goal of the sign-off
=========================== =======================================================================================

The following figures are recorded in the run records, each with the run
that made it.

=========================================================== ================================
Figure                                                      Run
=========================================================== ================================
Overlay latency in cycles                                   ``+test=workload``
Overlay beats per line                                      ``+test=workload``
Worst net length and slack of the window-to-lane network    routed design, slow corner
Worst slack of the SRAM read paths                          routed design, slow corner
Power on the workload, and static IR drop of each net       sign-off
=========================================================== ================================
