==========================================
Darling-OXI interface specification
==========================================

.. sectnum::

Ports
=====

The following table lists the ports of ``darling_oxi``. Every stream is
AXI4-Stream without TREADY: the inputs cannot be held, and the overlay
leaves on a fixed schedule, so the compositor must take every beat.

==================================================== ==== ===== ========== ==================================================
Port                                                 Dir  Width Clock      Function
==================================================== ==== ===== ========== ==================================================
``core_clk``                                         in   1                main clock, 111 MHz
``core_rst_n``                                       in   1     async      core reset, active low
``pclk``                                             in   1                APB clock, 50 MHz
``presetn``                                          in   1     async      APB reset, active low
``s_nb_tvalid``, ``s_nb_tuser``, ``s_nb_tlast``      in   1     core_clk   narrowband beat, field start, line end
``s_nb_tdata``                                       in   10    core_clk   narrowband pixel
``s_wl_tvalid``, ``s_wl_tuser``, ``s_wl_tlast``      in   1     core_clk   white-light beat, field start, line end
``s_wl_tdata``                                       in   20    core_clk   red in [19:10], green in [9:0]
``m_ov_tvalid``, ``m_ov_tuser``, ``m_ov_tlast``      out  1     core_clk   overlay beat, field start, line end
``m_ov_tdata``                                       out  32    core_clk   R [31:24], G [23:16], B [15:8], A [7:0]
``apb_psel``, ``apb_penable``, ``apb_pwrite``        in   1     pclk       APB3 control
``apb_paddr``                                        in   12    pclk       byte address
``apb_pwdata``                                       in   32    pclk       write data
``apb_prdata``                                       out  32    pclk       read data
``apb_pready``, ``apb_pslverr``                      out  1     pclk       transfer end, error
``scan_en``, ``scan_mode``                           in   1                shift enable, test mode
``scan_in``                                          in   16               chain inputs
``scan_out``                                         out  16               chain outputs
==================================================== ==== ===== ========== ==================================================

A beat is taken at a rising edge of ``core_clk`` at which its ``tvalid`` is
high. ``tuser``, ``tlast`` and ``tdata`` are ignored when ``tvalid`` is low.

``m_ov_tvalid`` is high for exactly the 960 beats of each overlay line and
low otherwise. ``m_ov_tuser`` is high on pixel (0, 0) of a field and
``m_ov_tlast`` on pixel 959 of every line. Both are low when ``m_ov_tvalid``
is low, and ``m_ov_tdata`` is then zero.

Registers
=========

The registers are reached over APB3 on ``pclk``. Addresses are byte
addresses, every register is 32 bits wide at a word-aligned address, an
address with ``apb_paddr[1:0]`` not zero is outside the map, and bits not
listed read 0 and ignore writes. ``apb_prdata`` is zero except in the last cycle of a read, when
``apb_pready`` is high. The following table lists them.

============ ================== ====== ============== ==============================================================
Address      Name               Access Reset          Contents
============ ================== ====== ============== ==============================================================
0x000        ``STATUS``         RW1C   0x0000_0000    sticky input errors [4:0], ``RUNNING`` [8] (read-only)
0x004        ``THRESHOLD``      RW     0x0000_0000    [13:0] alpha threshold on the best SAD
0x008        ``MOTION``         RO     0x0000_0000    [12:0] blocks over the threshold in the last field
                                                      counted (revision 1.1 on)
0x00C        ``CTRL``           RW     0x0000_0000    [0] ``BLANK``, overlay alpha forced to zero (revision 1.5 on)
0x010        ``MBIST_CTRL``     WO     0x0000_0000    [0] ``START``, memory test start (revision 1.6 on)
0x014        ``MBIST_STATUS``   RO     0x0000_0000    memory test state (revision 1.6 on)
0x018        ``MBIST_FAIL``     RO     0x0000_0000    [12:0] failing memories and ports (revision 1.6 on)
0x01C        ``MBIST_FIRST``    RO     0x0000_0000    first failure (revision 1.6 on)
0x400-0x7FC  ``CAL[i][j]``      RW     0x0000_0000    [6:0] calibration code, at 0x400 + 4 (16 i + j)
0x800-0x8FC  ``MAP[k]``         RW     0x0000_0000    [23:16] red, [15:8] green, [7:0] blue, at 0x800 + 4 k
============ ================== ====== ============== ==============================================================

The ``STATUS`` error bits are set by the input checks of the specification
and cleared by writing 1. ``STATUS`` lives in the core domain, so
``presetn`` leaves it alone. The following table lists the bits.

==== ================= =================================================================
Bit  Name              Set by
==== ================= =================================================================
0    ``LINE_LENGTH``   a line of the wrong length, or with a gap, on either stream
1    ``LINE_GRID``     a narrowband line start off the grid
2    ``NB_MISSING``    a grid line 0 to 539 without a narrowband line start
3    ``WL_WINDOW``     a white-light line missing or outside its window
4    ``SHORT_FIELD``   a field start before field cycle 924,600
8    ``RUNNING``       reads 1 while the engine runs (read-only)
==== ================= =================================================================

A write of 1 to an error bit in the cycle in which the core sets it leaves
the bit set. A bit is set at most three ``core_clk`` rising edges after the
cycle in which its error is detected. A field started while the engine is
idle is judged at its field cycle 64, so ``RUNNING`` and the bits of errors
detected before that cycle are set at most three ``core_clk`` rising edges
after it. ``CAL`` is indexed by i = a >> 4 and j = b >> 4 of the
specification. ``THRESHOLD``, ``CAL``, ``MAP``, ``MOTION``, ``CTRL`` and the
memory test registers are cleared by the core reset and by nothing else.

``MOTION`` was added in revision 1.1. In revision 1.0, address 0x008 is
outside the map. From revision 1.1 on it is inside the map, so a read or a
write of it crosses to ``core_clk`` like any other core access, and a write
completes normally and changes nothing.

``CTRL`` was added in revision 1.5. Up to revision 1.4, address 0x00C is
outside the map. From revision 1.5 on it is inside the map and crosses to
``core_clk`` like any other core access. Bits 31 to 1 of ``CTRL`` read 0
and ignore writes.

The memory test registers were added in revision 1.6. Up to revision 1.5,
addresses 0x010 to 0x01C are outside the map.

An access to an address outside this map completes in its access phase with
``apb_pslverr`` high, changes nothing, and reads 0. Every other access
crosses to ``core_clk`` and completes with ``apb_pready`` after the
handshake, within 16 ``pclk`` cycles of its setup phase.

Motion count
============

``MOTION`` lets the host see how much of the overlay the threshold
suppressed, so that it can warn or hide the overlay when the scope moves
fast. It counts the blocks of a field whose best SAD exceeded ``THRESHOLD``,
which are the blocks whose alpha the threshold forced to zero. A block whose
alpha an input error forced to zero counts only if its best SAD also
exceeded the threshold. A field has 8,160 blocks, so the count fits in 13
bits and never wraps.

Each block is compared with the ``THRESHOLD`` value that gates its alpha.
The specification gives the edge T at which the flag of each block is
written, and a ``THRESHOLD`` write acts on the block if the register takes
the new value at field cycle T - 2 or earlier. The count of a field is
loaded into ``MOTION`` at one rising edge of ``core_clk``, at field cycle
916,965 of the input timer (916,885 at LANES = 16), after the search of the
last block row has ended. ``MOTION`` then holds it until the same point of
the next field, so it gives the count of the last field that reached its
update point.

``LINE_LENGTH``, ``LINE_GRID``, ``NB_MISSING`` and ``WL_WINDOW`` can leave
band contents that depend on data the interface ignores (a beat missing
from a line is still written, a stray line is not), and so best SADs that
the inputs do not fix. The count of a field in which one of them is
detected before its update point, an unclean start included, is therefore
not specified beyond the range 0 to 8,160. ``SHORT_FIELD`` alone leaves the
count exact, because the line that carries the early start is written as
the grid line on which it falls. Every other field is counted exactly.

The following table gives the outcome where events meet.

================================== ==================================================================
Event                              Outcome
================================== ==================================================================
Read that meets the update         the old count if the core half samples ``MOTION`` at the update
                                   edge or earlier, else the new count, with all 13 bits from one
                                   count. A read that completes before the update edge returns the
                                   old count, and one whose setup phase starts after it the new one.
``THRESHOLD`` write in mid-field   blocks whose search ends after the write lands are compared with
                                   the new value, earlier blocks keep the old one
Short field start                  restarts neither timer, so the field is counted to its update
                                   point over the lines that arrived
Legal field start                  while the engine runs, comes at field cycle 924,600 or later,
                                   after the update, and starts the count of the new field from
                                   zero. While it is idle, the count is already zero.
Core reset                         clears ``MOTION`` and the count in progress, and ``MOTION`` reads
                                   0 until the first field that the engine runs to its update point
APB reset                          leaves ``MOTION`` and the count untouched
Write to ``MOTION``                completes normally, changes nothing
================================== ==================================================================

An access to 0x008 in the first ``pclk`` cycle after a reset ends behaves
as any core access (see Resets).

Overlay blanking
================

From revision 1.5 the host can hide the overlay with ``BLANK``, bit 0 of
``CTRL``. While ``BLANK`` is 1, every overlay beat leaves with alpha 0
(``m_ov_tdata[7:0]`` zero). Red, green and blue, ``m_ov_tvalid``,
``m_ov_tuser``, ``m_ov_tlast``, the latency of 39,504 cycles and the 960
beats of every line are the same as with ``BLANK`` at 0. The alpha flags,
``THRESHOLD`` and the ``MOTION`` count do not depend on ``BLANK``, so
clearing it shows the overlay of the current flags at once.

A write of ``CTRL`` lands at the rising edge L of ``core_clk`` at which the
register takes the written value (see APB crossing). The output register
takes the new ``BLANK`` at edge L + 1: the beat that ``m_ov_tdata`` presents
from edge L + 1, which the compositor takes at edge L + 2, is the first
with the new value, and every beat presented up to edge L has the old
value. The rule is the same for a write of 1 and of 0, and a write of the
value already held changes nothing.

The following table gives the outcome where events meet.

===================================== ===============================================================
Event                                 Outcome
===================================== ===============================================================
``BLANK`` write in mid-line           the line's beats up to edge L keep the old alpha, and the beats
                                      from edge L + 1 have the new one
``BLANK`` write across a field start  the same rule, whatever field or line the beats belong to. A
                                      field start, legal or short, leaves ``BLANK`` as it is
Core reset                            clears ``BLANK``. Overlay output stops and resumes 39,504 cycles
                                      after the next clean field start, with alpha from the flags
APB reset                             leaves ``BLANK`` as it is, so blanked beats stay blanked. A
                                      ``CTRL`` write in flight lands once or not at all
Read of ``CTRL``                      returns ``BLANK`` in bit 0, as the core half samples it, and 0 in
                                      bits 31 to 1
===================================== ===============================================================

An access to 0x00C in the first ``pclk`` cycle after a reset ends behaves
as any core access (see Resets).

Memory test
===========

From revision 1.6 the host can test the twelve SRAMs at speed with a memory
built-in self-test (MBIST). The test is started and read over the APB and
runs on ``core_clk`` through each macro's own test inputs. It takes the
SRAMs away from the video path, so the overlay stays off from the start of
a test until the next core reset.

Memories and fail bits
----------------------

The memories are numbered in the order of the specification's memory
groups. ``MBIST_FAIL`` has one bit for each memory and port, and
``MBIST_FIRST`` names a failure by memory and port. The following table
lists them.

======== ============================ ========== ==============
Memory   SRAM                         Port       ``MBIST_FAIL``
======== ============================ ========== ==============
0 to 2   NB0 to NB2 (narrowband band) A          bits 0 to 2
3 to 6   G0 to G3 (green band)        A          bits 3 to 6
7 to 10  R0 to R3 (ratio band)        A          bits 7 to 10
11       line store                   A          bit 11
11       line store                   B          bit 12
======== ============================ ========== ==============

Registers
---------

Every memory test register lives in the core domain and is cleared by the
core reset alone. ``presetn`` leaves them as they are. The following table
gives the fields.

================ ======= ============= ==============================================================
Register         Bits    Name          Meaning
================ ======= ============= ==============================================================
``MBIST_CTRL``   0       ``START``     write 1 to start a test. Reads 0.
``MBIST_STATUS`` 0       ``BUSY``      1 while a test runs
``MBIST_STATUS`` 1       ``DONE``      1 once a test has ended, until the next start
``MBIST_STATUS`` 2       ``PASS``      1 once a test has ended with every ``MBIST_FAIL`` bit 0
``MBIST_STATUS`` 3       ``HOLD``      1 from the first start until the core reset (overlay off)
``MBIST_FAIL``   12:0    ``FAIL``      bit k set by a failing read of memory and port k (table above)
``MBIST_FIRST``  9:0     ``ADDRESS``   word address of the first failing read
``MBIST_FIRST``  12      ``PORT``      0 for port A, 1 for port B of the line store
``MBIST_FIRST``  19:16   ``MEMORY``    memory number, 0 to 11
``MBIST_FIRST``  31      ``VALID``     1 once a failure has been recorded
================ ======= ============= ==============================================================

Bits not listed read 0. Writes to ``MBIST_STATUS``, ``MBIST_FAIL`` and
``MBIST_FIRST``, and writes to ``MBIST_CTRL`` with bit 0 clear, complete
normally and change nothing.

Test sequence
-------------

A write of 1 to ``START`` lands at the rising edge L of ``core_clk`` at
which the register takes the written value (see APB crossing). If no test
is running, the test starts at L: ``BUSY`` and ``HOLD`` rise, and ``DONE``,
``PASS``, ``MBIST_FAIL`` and ``MBIST_FIRST`` are cleared. At edge
L + 40,974 ``BUSY`` falls, ``DONE`` rises and ``PASS`` takes the result.
The test therefore lasts exactly 40,974 cycles of ``core_clk``, which is
327.792 us at 8.0 ns. A test that has started always runs to its end
unless the core reset stops it.

Every memory runs the same four passes at the same time, one access per
cycle. Each pass is a March C- test of 10 operations per word over the 1,024
words, 10,240 cycles, in the following elements, where the read and the
write of one element step take consecutive cycles:

1. ascending addresses, write 0
2. ascending addresses, read 0 then write 1
3. ascending addresses, read 1 then write 0
4. descending addresses, read 0 then write 1
5. descending addresses, read 1 then write 0
6. ascending addresses, read 0

A value d written or expected at word a is the background B(i, a) of each
bit i exclusive-or d. Every bit of the read word is compared, and a read
fails when any bit differs. The following table gives the pass order.

====== ======================================== =========================================
Pass   Single-port SRAMs (memories 0 to 10)      Line store (memory 11)
====== ======================================== =========================================
0      solid, B = 0                             solid, read and written on port A
1      checkerboard, B = i[0] xor a[0]          checkerboard, read and written on port A
2      paired bits, B = i[1] xor a[0]           solid, written on port B, read on port A
3      bits in fours, B = i[2] xor a[0]         checkerboard, written on port B, read on
                                                port A
====== ======================================== =========================================

The accesses are numbered k = 0 to 40,959 in this order, 10,240 a pass.
Access k takes place at edge L + 9 + k, and a failing read is recorded in
``MBIST_FAIL`` and ``MBIST_FIRST`` at edge L + 14 + k.

A failing read of the line store sets bit 11 in passes 0 and 1 and bit 12
in passes 2 and 3. A faulty cell of the line store fails in both pairs of
passes and sets both bits, so bit 12 alone points at port B's write path.
``MBIST_FIRST`` records the failure that comes first in this sequence. Where failing reads of several memories fall in the same
cycle, it records the one with the lowest ``MBIST_FAIL`` bit. The test
writes with every bit of the test's bit mask set, as the function does.

Video during and after a test
-----------------------------

During a test each SRAM ignores its functional inputs, so video writes and
reads are lost. The overlay is held off from the start: the beat that
``m_ov_*`` presents from edge L + 1 is the first with ``m_ov_tvalid``,
``m_ov_tuser`` and ``m_ov_tlast`` low and ``m_ov_tdata`` zero, and they stay
so until the core reset. A line in progress at L is cut short without its
``tlast``. The input checks go on and set ``STATUS`` as before, ``RUNNING``
follows the input timer, and ``MOTION`` is not specified from L until the
core reset.

After a test the host must read the results, then apply the core reset
and write ``THRESHOLD``, ``CAL``, ``MAP`` and ``CTRL`` again. Video then
resumes as after any core reset, with overlay output 39,504 cycles after
the next clean field start.

The following table gives the outcome where events meet.

===================================== ===============================================================
Event                                 Outcome
===================================== ===============================================================
Start while video runs                the test runs in full, and the overlay is held off as above
Start while a test runs               the write completes normally and changes nothing, also when
                                      it lands at the edge at which ``BUSY`` falls
Start after a test has ended          a new test starts. ``HOLD`` stays 1
Read during a test                    ``MBIST_STATUS`` reads ``BUSY`` and ``HOLD``. ``MBIST_FAIL``
                                      and ``MBIST_FIRST`` read the failures recorded so far, each
                                      within 16 cycles of its failing read
Core reset during a test              stops the test at once and returns every SRAM to the video
                                      path. Every memory test register reads 0, the overlay hold
                                      ends, and video resumes as after any core reset. The SRAM
                                      contents are not specified.
APB reset during a test               the test runs on and ends at L + 40,974 with its result. A
                                      ``START`` write in flight lands once or not at all
===================================== ===============================================================

An access to 0x010 to 0x01C in the first ``pclk`` cycle after a reset ends
behaves as any core access (see Resets).

APB crossing
============

The ``pclk`` half holds the address, direction and write data of an access
in registers without a reset, which change only when a new access is taken.
It raises a request, the ``core_clk`` half performs the access when the
synchronized request rises and raises an acknowledge, and the ``pclk`` half
completes the transfer when the synchronized acknowledge rises. The read
data returns in a ``core_clk`` register without a reset, which changes only
at a read. The ``pclk`` half raises the request at the rising edge of
``pclk`` that ends the access's setup phase. The first synchronizer stage
takes it at the next rising edge of ``core_clk``, the ``core_clk`` half
copies the access two edges later, and a write lands, or a read samples its
register, at the edge after that. Request and acknowledge then fall in
turn, and the ``pclk`` half takes no new core access until both are low.

A table write that meets a pixel read of the same entry gives that pixel the
old or the new value. A ``MAP`` write that lands at edge L colours the beats
taken from edge L + 3 on. ``CAL`` is read for the ratio pixels in raster
order, those of ratio row r during lines r + 21 and r + 22 of the input
timer. Two accesses never overlap, so their order is the order on the bus.

Resets
======

An access in the first ``pclk`` cycle after a reset ends is one whose setup
phase starts at the first rising edge of ``pclk`` after the reset pin rises.

The following table gives each reset, its minimum length and what it does
alone.

============== ================== =============================================================================
Reset          Minimum low time   Action
============== ================== =============================================================================
``core_rst_n`` 200 ns             the core halts, video inputs are ignored, ``m_ov_tvalid`` is low, ``STATUS``,
                                  ``THRESHOLD``, ``CAL``, ``MAP``, ``MOTION`` (1.1), ``CTRL`` (1.5) and the
                                  memory test registers (1.6) are cleared with the count in progress, a
                                  memory test stops, the engine becomes idle
``presetn``    200 ns             the APB slave and the core half of the handshake are reset; video keeps
                                  running with its tables
============== ================== =============================================================================

200 ns is ten ``pclk`` and 22 ``core_clk`` cycles, which covers four
``pclk`` cycles plus the synchronizer of each half in the other
clock. Both resets may be asserted at any time, in any order, and together.
Each is asserted asynchronously in its own domain and released
synchronously. The copy of each reset that reaches the other domain passes
a synchronizer on both edges, so it never cuts a cycle of that domain short.

Core reset seen from the APB side
---------------------------------

A synchronized copy of ``core_rst_n`` in the ``pclk`` domain ends a pending
core access with ``apb_pslverr`` and drops its request, and every core
access that starts while the copy is asserted ends the same way in its
access phase. An access reported as failed never lands later. The copy is
released at most four ``pclk`` rising edges after ``core_rst_n`` rises, so
an access in the first ``pclk`` cycle after the core reset ends fails with
``apb_pslverr``, and one that starts five ``pclk`` cycles later succeeds. A
write that had crossed before the core reset is cleared with the tables.

APB reset seen from the core side
---------------------------------

While ``presetn`` is low, ``apb_pready`` and ``apb_pslverr`` are low and no
access is taken. The core half of the handshake is reset by a synchronized
copy of ``presetn``, so no half-finished access is replayed after the reset.
A write that is in flight when ``presetn`` is asserted either lands once,
with its own address and data, or does not land at all, because the held
registers have no reset. The video path and the tables are untouched. An
access in the first ``pclk`` cycle after ``presetn`` rises is taken and
completes normally. Where ``presetn`` rises while ``core_rst_n`` is low, or
in the same ``pclk`` cycle as it, an access that starts in the first four
``pclk`` cycles after ``presetn`` rises either completes normally and lands,
or ends with ``apb_pslverr`` and never lands.

Video after a core reset
------------------------

The video inputs are ignored at the first four ``core_clk`` rising edges
after ``core_rst_n`` rises, and the engine then waits for a clean field
start, at which a narrowband and a white-light field start are both seen.
Overlay output resumes 39,504 cycles after that start.

Input contract
==============

The upstream ISP and frame store must keep the grid of the specification.
The following table summarises it.

================================== ======================================================
Item                               Value
================================== ======================================================
Field                              925,000 cycles nominal, 924,600 shortest, no longest
Line period                        1,646 cycles, re-phased at each legal field start
Active line                        960 consecutive beats, ``tlast`` on the 960th
Active lines                       0 to 539, narrowband line y at field cycle 1,646 y
White-light line y                 first beat from -64 to +64 cycles of grid line y
================================== ======================================================

Each violation sets a ``STATUS`` bit and forces alpha to zero for the rest
of the field, as the specification describes.
