==========================================
Darling-OXI revision 1.5 change plan
==========================================

.. sectnum::

Change
======

Revision 1.5 adds ``CTRL`` at 0x00C to the 125 MHz grade. Its bit 0,
``BLANK``, sets the alpha of every overlay beat to zero while it is 1, so
that the host can hide the overlay in one write (interface specification,
Overlay blanking). The change is made in the metal layers alone, on the
spare cells of release 1.4 (Darling-OXI spare-cell plan), and released as
1.5. The RTL, model and testbench of 1.0 to 1.4 stay as they are. The RTL
change is the patch ``eco/blank/rtl.patch`` and the testbench change
``eco/blank/bench.patch``, which make applies after release 1.1's patch to
a copy of the sources.

The following table lists the RTL change by unit.

============== ==================================================================================
Unit           Change
============== ==================================================================================
APB slave      0x00C joins the map of the ``pclk`` half. In the core half, ``blank_q`` takes
               bit 0 of the write data when a write to 0x00C lands, and is cleared by the core
               reset; the read data at 0x00C is ``blank_q`` in bit 0 and zero above.
Egress         the alpha byte of the output register is ``alpha & ~blank``, so a new ``BLANK``
               acts from the beat that the register takes at the edge after it lands
Top            ``blank`` from the APB slave to the egress
============== ==================================================================================

The output register was chosen over the colour map's alpha register
because the beat rule is then one edge from the landing edge, and because
1.4's netlist drives the eight alpha bits of ``m_ov_tdata`` from one net,
so one gate blanks them all.

Gate-level patch
================

No tool computes a functional patch. The patch was written by hand from
the patched RTL and 1.4's final netlist, and is proved by the equivalence
checks against the resynthesized patched RTL (sign-off's ``equiv`` and
``rtl`` and the project's equivalence check). The 1.4 nets that it taps were
found by their function: every net in the fan-out of the address registers
was evaluated over all values of the address, and the nets that are
products of address bits were listed. The patch is
``eco/blank/patch.tsv``, a list of cells and connections on 1.4's net
names, which 1.4's rebuild keeps byte for byte.

Map decode of the ``pclk`` half
-------------------------------

In 1.4 the in-map term of the low registers is built by
``u_apb._0391_`` (AND-OR-invert, ``~((a2 & a3) | u_apb._0041_)``, where
``u_apb._0041_`` is the OR of ``apb_paddr[7:4]``), which takes out 0x00C.
Moving its input A1 from ``a2`` onto its own B1 net gives
``~u_apb._0041_``, so 0x00C is mapped with 0x000, 0x004 and 0x008. No cell
is used, and the net of ``a2`` loses one load.

Core half and alpha
-------------------

The following table lists the patch cells. Nets named ``blank_*`` are new,
and the others are 1.4's.

=============== ========= ============================================= ===================== ==================
Cell            Type      Inputs                                        Output                Function
=============== ========= ============================================= ===================== ==================
``upper_gate``  NOR2      ``_0811_``, ``u_calibration._00901_``         ``blank_upper_zero``  address bits 11:8
                                                                                              and 1:0 zero
``select_gate`` NAND2     ``blank_upper_zero``, ``net13638``            ``blank_select_n``    not 0x00C
``select_inv``  INV       ``blank_select_n``                            ``blank_select``      0x00C
``write_gate``  NAND2     ``blank_select``, ``_0738_``                  ``blank_hold``        no write of 0x00C
``ctrl_mux``    MUX2      ``_0019_`` (A0), ``blank_q`` (A1),            ``blank_next``        enable of
                          ``blank_hold`` (S)                                                  ``blank_q``
``ctrl_flop``   SDFRBPQ   ``blank_next``                                ``blank_q``           ``BLANK``
``read_mux``    MUX2      ``blank_q`` (A0), ``u_apb._0327_`` (A1),      ``blank_read_data``   read data bit 0
                          ``blank_select_n`` (S)
``alpha_gate``  NOR2      ``net36113``, ``blank_q``                     ``blank_alpha``       alpha and not
                                                                                              ``BLANK``
=============== ========= ============================================= ===================== ==================

``_0811_`` is the OR of address bits 0, 1, 10 and 11 of the core half's
copy, ``u_calibration._00901_`` the OR of bits 8 and 9, ``net13638`` the
product of bits 2 and 3 with bits 7:4 zero, ``_0738_`` the write strobe
(perform and write), ``_0019_`` bit 0 of the copied write data and
``net36113`` the NAND of the output framing bit and ``alpha``. The read
mux passes 1.4's read data bit 0 (``u_apb._0327_``) except at 0x00C, where
1.4's read data is zero in every bit, so bits 31 to 1 need no gate. The
following pins move.

========================================== ======================= ====================
Pin                                        1.4 net                 1.5 net
========================================== ======================= ====================
``u_apb.read_data_q[0]`` D                 ``u_apb._0327_``        ``blank_read_data``
``u_egress.m_ov_tdata[7:0]`` D (8 pins)    ``net27972``            ``blank_alpha``
``u_apb._0391_`` A1                        ``net28460`` (a2)       ``u_apb._0041_``
``u_apb.core_address_q[0]`` SCD            ``_0146_``              ``blank_q``
========================================== ======================= ====================

The inverter that drove ``net27972`` stays in place with its output on no
load.

Spares
======

The patch is mapped onto 1.4's spare map by ``eco/blank/map_patch.py``,
starting from the register, as the spare plan gives it (Metal-only
change). The flop takes the nearest free spare flop whose group has an
ungated register leaf within 100 um (design review S1). Each cell of the
register's cone then takes a spare of its type in the flop's group where
one is free, so that the cone stays in one group. Every other cell takes
the nearest free spare of its type, measured from where its 1.4 nets are:
the driver of each 1.4 net that it reads and the pins that move onto its
output, so that a cell put into an existing path sits by that path. A cell
without a 1.4 net sits at the centre of its patch neighbours.

A spare's output drives nothing in 1.4, so the router was free to run
Metal2 over it. With every other wire held, such an output can only be
reached through a Via1 on its Metal1 pin. ``eco/blank/spare_access.tcl``
finds the outputs whose every landing point is covered by another net's
Metal2 with its spacing: 177 of the 2,825 spare outputs (22 of 113 flops,
45 of 226 inverters, 31 of 226 MUX2), and those spares are not taken. The
first mappings, without this step, took the flop of g004 and a NOR2 of
g004 whose outputs the router could not reach (record r18).

The following table gives the spares used, from
``build/blank/reports/patch_map.rpt``.

=============== =========================== ===================== ================= =====================
Cell            Spare                       Place (um)            From anchor (um)  Farthest 1.4 pin (um)
=============== =========================== ===================== ================= =====================
``ctrl_flop``   ``spare_g000_sdfrbpq_1_0``  2828.2, 1950.5        133.9             (hook-ups below)
``ctrl_mux``    ``spare_g000_mux2_1_1``     2857.4, 1965.6        101.0             101.0
``write_gate``  ``spare_g000_nand2_1_2``    2840.2, 1976.9        118.8             118.8
``select_inv``  ``spare_g000_inv_1_0``      2833.9, 1946.7        235.7             (patch nets only)
``select_gate`` ``spare_g000_nand2_1_1``    2853.1, 1939.1        222.8             222.8
``upper_gate``  ``spare_g000_nor2_1_0``     2870.9, 1950.5        226.7             302.6
``read_mux``    ``spare_g076_mux2_1_0``     2402.9, 1625.4        101.2             105.0
``alpha_gate``  ``spare_g058_nor2_1_2``     2874.7, 1651.9        74.8              629.2
=============== =========================== ===================== ================= =====================

The write cone sits in g000 with the flop, by the core half's address and
data copies. The read mux sits 101 um from the read data register, on 1.4's
path from the read data NAND4 to it, and the alpha gate by the output
register. The alpha gate's farthest 1.4 pin is the NAND2 that drives ``net36113``,
which in 1.4 already ran 899 um to the inverter by the output register.
The rest of each used spare's inputs stay on their ties; here every input
of a used spare is taken.

Register hook-up
================

The flop's hook-ups follow the spare plan (Tie-offs, clock and reset; Scan)
and come from the spare map. The following table lists them.

============ ============================== ============ =====================================================
Pin          Net                            Distance     Rule
============ ============================== ============ =====================================================
CLK          ``clknet_leaf_291_core_clk``   22.8 um      ungated ``core_clk`` leaf that clocks registers only,
                                                         with room (S1); its other sinks are bits 0, 8 and 9
                                                         of the core half's address copy and the core reset
                                                         synchronizer
RESET_B      ``net15725``                   9.7 um       core reset tree after the synchronizer's scan mux,
                                                         with room (S4, S9)
SCE          ``net7853``                    5.8 um       scan-enable net with room (S3)
SCD          ``_0146_``                     22.3 um      spliced into the nearest chain on the same leaf:
                                                         before ``u_apb.core_address_q[0]``, 22.3 um away,
                                                         whose scan input it takes; that net comes from
                                                         ``u_apb.core_address_q[10]`` on leaf 289, so the
                                                         new link in crosses two leaves and the one out
                                                         stays on leaf 291; chain 14 grows from 1,250 to
                                                         1,251 flops
============ ============================== ============ =====================================================

The core domain's reset and clock are the only ones that the register
needs: ``BLANK`` lives in the core domain like ``THRESHOLD``, and the
``pclk`` half only gains a wider map.

Routing
=======

The router moves neighbouring wires, clock trunks included, even when they
are fixed or do-not-touch, so the changed nets are routed in a scratch
session (``eco/blank/route_changed.tcl``). It reads the patched DEF, turns
every net whose wiring comes within 60 um of a changed pin into a special
net with its own shapes, drops the nets farther away, and routes the 29
changed nets globally and in detail, with antenna violations cured by
wire alone (no cell is added; the session fails if one is). The changed
nets' wiring is then spliced into the patched DEF
(``eco/blank/splice_routes.py``), which fails unless every cell and every
other net is 1.4's, text for text, and every changed net's wire lies
inside the session's window (seen to fail on a window cut short). The 28
changed nets are the 8 new nets, the 14 nets of 1.4 that gain or lose a
pin, and the 6 tie nets that lose the used spares' inputs, with 5,540 um of
wire against 2,815 um on the same nets in 1.4. The nets of 1.4 that gain a
branch are routed whole again, not extended (design review B4).

Timing
======

The following table gives the worst slack through each changed net that
carries a path, at 8.0 ns in mode ``func``, setup at the slow corner and
hold at the fast, on sign-off's database and parasitics of 1.5 and 1.4
(``make blank-timing``).

================================ ========== ========== ========== ==========
Net                              Setup 1.5  Setup 1.4  Hold 1.5   Hold 1.4
================================ ========== ========== ========== ==========
``_0811_``                       +3.012     +3.855     +0.666     +0.602
``u_calibration._00901_``        +2.888     +3.897     +0.865     +0.737
``net13638``                     +1.346     +2.127     +1.198     +1.127
``_0738_``                       +1.734     +1.741     +0.485     +0.634
``_0019_``                       +0.891     +1.078     +0.209     +0.172
``_0146_``                       +1.886     +1.902     +0.223     +0.234
``u_apb._0327_``                 +0.636     +1.501     +0.446     +0.300
``net36113``                     +1.663     +2.787     +1.134     +0.948
``net28460`` (a2, one load less) +9.962     +8.542     +0.155     +0.162
``u_apb._0041_``                 +8.200     +8.228     +0.380     +0.373
``net15725`` (reset)             +2.681     +2.816     +0.975     +0.933
``blank_next``                   +2.136     \-         +0.262     \-
``blank_read_data``              +0.636     \-         +0.446     \-
``blank_alpha``                  +1.663     \-         +0.708     \-
``blank_q``                      +4.747     \-         +0.438     \-
================================ ========== ========== ========== ==========

The worst path through the change is 1.4's read data path from the address
copy through the read data NAND4, now with the read mux and about 190 um more
wire before the read register: +0.636 ns (1.4: +1.501 ns). The new write
path, all in g000, keeps +2.136 ns. Hold is met by at least +0.155 ns on
every changed net. The design's worst setup and hold stay 1.4's, +0.302 ns
on a ratio band SRAM read and +0.050 ns at the fast corner, since no path
through the change comes within 0.3 ns of them. No path kept less than
0.1 ns, so no source net took a group's buffer (spare plan, Metal-only
change). The clock leaf, the scan-enable net and the tie nets carry no data
path. In record r18, the first mapping that routed spread the write cone
over five groups and made it the design's worst path at +0.275 ns (design
review B1).

Checks
======

The change is signed off under ``darling_oxi_blank`` with ``[frozen]``
keeping ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``
against 1.4's final DEF: no cell may be added, removed, moved or resized,
fill included. The project's own checks of 1.4 run on the changed layout
with the used spares listed (specification, Sign-off), and the mask change
list (``scripts/mask_diff.py``) compares 1.4's and 1.5's GDS layer by
layer and fails if any layer below Metal1's wiring differs.

Limits
======

* The spare plan's reach bar (every register within 200 um of a complete
  group) held with 0.1 um to spare in 1.4, so any used flop breaks it:
  taking the flop of any of nine groups near the change leaves 1 to 90
  registers beyond 200 um. With g000's flop in use, a group that still
  holds a free spare of every type lies within 251.6 um of every register,
  and 68 registers lie beyond 200 um. The spare check reports this on a
  changed layout instead of failing.
* 1.4's reach counts the 177 shut-in spare outputs as free (design review
  B2). With them left out, 69 of the 113 groups hold an open spare of every
  type, and 3,447 registers lie beyond 200 um of such a group, the farthest
  517.9 um; with 1.5's spares also used, 68 groups and 3,635 registers.
  The heuristic that finds them has been tried against the router only on
  the two outputs that stopped trials b1 and b2.
* The nets of 1.4 that gain a branch are routed whole again (design review
  B4): the clock leaf's sink slew rises from 104 to 145 ps at the slow
  corner, and 1.4's paths through the tapped nets lose up to 0.87 ns, all
  with slack left. The inverter that drove ``net27972`` still loads
  ``net36113``.
* The next change reads the spares from the updated spare map, whose last
  column marks each spare free, used (the eight of this change) or shut.
