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

The ports, registers and the outcome of every conflict are given in the
interface specification (doc/interface.rst). This document gives the
function, the timing, the memories, the floorplan and the budgets.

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
is 561 line periods and 1,594 cycles. The next ``s_nb_tuser`` re-phases the
grid. The shortest field that the bands allow is 924,600 cycles, derived in
section 3.3.

White-light line y carries the same row of the replayed field. Its first
beat must be sampled within 64 cycles of narrowband line y's first beat,
before or after it. The white-light stream has its own ``s_wl_tuser`` on
the first beat of its row 0 and ``s_wl_tlast`` on the last beat of each
line, and white-light rows are counted from these alone.

Timers
------

The following table lists the two timers and what each runs.

============== ================================== ==============================================
Timer          Started                            Runs
============== ================================== ==============================================
Input timer    at each accepted ``s_nb_tuser``    band writes, the search, the ratio path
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

Overlay pixel (x, y) leaves exactly 39,504 cycles after narrowband pixel
(x, y) was sampled, that is at cycle 39,504 + 1,646 y + x of its field.
Output row y is smoothed from ratio rows y-2 to y+2, so ratio row y+2 is
computed a fixed number of cycles ahead of output row y. That number covers
the ratio pipeline, the smoother's two-pixel look-ahead, the colour map and
the output register.

Ratio row 539 is computed in line 561 and is the last work of the input
timer for a field. Its last band read falls before field cycle 924,600, and
the smoother then holds every row that output rows 538 and 539 need. A new
field's first band write goes to slot 0 of each band, which no step of the
old field reads after line 555. A field start at cycle 924,600 or later is
therefore legal, and the engine can take fields of 924,600 to any number of
cycles.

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
its SAD is the sum over the 64 pixels of |N(x, y) - G(x+dx, y+dy)|, a value
of at most 16,320 (14 bits).

The candidates are dy = -8 to +8 and dx = -LANES/2 to LANES/2-1, in raster
order (dy first, then dx). The block's best offset is the candidate with the
smallest SAD, and a tie goes to the earlier candidate in that order. With
LANES = 32 there are 544 candidates. The best SAD is kept with the offset.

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
runs a fixed eight-cycle access frame in which every slot has one owner, so
no request waits. In the green frame the writer owns one slot, the ratio
path two and the window loader five. In the ratio frame the writer owns one
and the ratio path two. In the narrowband frame the writer owns one, the
ratio path two, and the block loader and the vector store share the rest.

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
rows of offsets are kept. Alpha flags are read until line 8b+31 of the
input timer, so three rows of flags are kept, in flops.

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

Every register is scanned. There are 16 chains, 15 on ``core_clk`` and one
on ``pclk``, so no chain mixes clocks, and no chain ends on a synchronizer's
first stage. Clock gates are sg13g2_slgcp_1 behind a wrapper, with the test
enable on ``scan_en``. Each reset has a synchronizer, and in scan mode the
synchronized reset is replaced by the reset pin.

APB accesses to core registers cross by a four-phase request and
acknowledge handshake. The resets, their minimum lengths and the outcome of
every access that meets a reset are given in the interface specification.

Input errors
============

The input checks set sticky status bits. The following table lists them,
with the line L of the input timer in which each is detected.

===================== ===============================================================  ==========================================
Status bit            Condition                                                        Detected in line L
===================== ===============================================================  ==========================================
``LINE_LENGTH``       a line's ``tlast`` is not on its 960th beat, or its beats are     the line of the first wrong beat or gap
                      not consecutive (either stream)
``LINE_GRID``         a narrowband line start that is not at cycle 0 of a grid line    the line in which it starts
                      0 to 539
``NB_MISSING``        no narrowband beat at cycle 0 of a grid line 0 to 539            that grid line
``WL_WINDOW``         no white-light start for row y within 64 cycles of grid line y  line y (at its cycle 64), or the line in
                      (0 to 539), or a white-light line start outside the window of   which the stray start is sampled
                      its row
``SHORT_FIELD``       ``s_nb_tuser`` before field cycle 924,600                        the line in which it is sampled
===================== ===============================================================  ==========================================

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

A field start is legal when no field is running in the input timer, or when
it falls at field cycle 924,600 or later. It is clean when it is legal and a
``s_wl_tuser`` is sampled within 64 cycles of it, before or after.

After a core reset the engine is idle and emits nothing. The first clean
field start makes it run. A running engine starts both timers at every legal
field start. A legal start that is not clean sets ``WL_WINDOW`` in line 0,
so every row of that field has alpha zero, and the next clean start restores
it. While idle, a legal start that is not clean starts nothing.

The video inputs are ignored while ``core_rst_n`` is low and at the first
four rising edges of ``core_clk`` after it rises. A beat sampled at the fifth
edge or later is taken.
