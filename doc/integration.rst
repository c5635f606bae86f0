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
the specification (Floorplan) and are given exactly by the LEF.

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
clock insertion delay, against which the chip's clock tree is balanced.

Clocks
======

``core_clk`` runs at 111 MHz and ``pclk`` at 50 MHz. The two are
asynchronous, and every crossing between them is synchronized inside the
macro, so no phase or frequency relation is needed. Both clocks must run
while either reset is low and when it is released. Clock gating is inside
the macro, and the chip must not stop ``core_clk`` while video is running,
because the streams have no backpressure.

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
``scan_out[i]``. Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by
``pclk``. ``scan_mode`` selects test mode and ``scan_en`` selects shift. In
functional use both must be held at 0. Shift runs at 50 MHz on both clocks.
In test mode each reset pin drives its flops directly, bypassing the
synchronizer, so both reset pins must be held high during shift. The clock
gates are opened by ``scan_en`` during shift.

The SRAMs are not in the chains, and their BIST ports are tied off inside
the macro, so the chip has no test access to the SRAMs.

Power
=====

The supply nets are VDD and VSS at 1.2 V. The SRAMs' array supply is
connected to VDD inside the macro. The macro's supply pins are its TopMetal1
straps, which run north to south, one of each net every 36 um. The chip
connects to them from TopMetal2, preferably along their whole length.

The macro's own static IR drop is held to 3% (36 mV) per net, from its
straps down to the cells. The drop of the chip's grid down to the straps
adds to it and must come from the chip's own share. The grid is planned for
an estimated 150 mW at the typical corner, and the measured power on the
workload will be given by the sign-off.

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
             Metal5
Liberty      timing models at the slow corner (1.08 V, 125 C) and the fast corner
             (1.32 V, -40 C for the cells and -55 C for the SRAMs, as the kit supplies)
Netlist      the final netlist after routing, with scan
SPEF         the sign-off command's parasitics of the final layout, one file for each corner,
             all three from the kit's nominal extraction rules
SDC          the constraints by mode, ``func`` and ``shift``
============ ==========================================================================

Status
======

The macro is signed off on the layout of run r04. The following table
gives the state of the main items, from its whole sign-off run.

=============================================== ==========================================
Item                                            State
=============================================== ==========================================
Sign-off of ``darling_oxi``                     SIGNOFF PASS, run with ``--record``
Lane count frozen                               24
Overlay latency measured in the workload run    39,504 cycles on every beat
Setup and hold                                  +1.038 ns setup at the slow corner,
                                                +0.038 ns hold at the fast corner
Power and static IR drop                        62.4 mW at the typical corner, 0.05%
                                                drop fed at every TopMetal1 strap pin
=============================================== ==========================================
