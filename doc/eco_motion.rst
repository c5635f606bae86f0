==========================================
Darling-OXI revision 1.1 ECO plan
==========================================

.. sectnum::

Change
======

Revision 1.1 adds the read-only ``MOTION`` register at 0x008, which gives
the number of blocks of the last complete field whose best SAD exceeded
``THRESHOLD``. Its function is given in the interface specification (Motion
count) and its timing in the specification (Motion count). The change is
made as an ECO on the released layout of revision 1.0. The 1.0 RTL and
scripts stay as they are, so that ``make signoff`` still rebuilds the 1.0
database, and the RTL, model, testbench and case generator changes are one
patch, ``eco/motion/motion.patch``, which make applies to a copy of the
sources.

The following table lists the RTL change by unit.

============== ==================================================================================
Unit           Change
============== ==================================================================================
colour map     ``last_q``, set when the vector arriving is block (119, 67); ``field_count_q``
               [12:0], which adds one for each arriving block whose SAD exceeds the threshold;
               ``motion_q`` [12:0], loaded with the count and the last block's increment when the
               last block arrives, while the count restarts from zero. Both counts have the core
               reset.
APB slave      0x008 joins the address map of the ``pclk`` half, and the core half's read data
               takes ``motion_q`` at 0x008
Top            ``motion`` from the colour map to the APB slave
============== ==================================================================================

Gate-level patch
================

No tool computes a functional patch, so it is derived in two parts by
``eco/motion/derive_patch.py`` and proved by the equivalence check against
the patched RTL.

* The new registers and their fan-in cones are taken from a synthesis of the
  patched RTL with the 1.0 synthesis script. A cone is followed back to
  registers, whose nets in the 1.0 database are found by register name
  (``u_colour_map.arrival_q``, ``u_colour_map.good_q``,
  ``u_search.u_control.vector_count``, ``u_search.u_control.block_row_q``).
  Its gates are added under new names, and the new registers become scan
  flops as in the flow, with their RTL names.
* The APB change touches logic that synthesis has merged with the rest of
  the map, so it is written by hand as OR terms that add cells and remove
  none. The map test of the ``pclk`` half is found in the 1.0 netlist as
  the one net whose function of ``apb_paddr`` equals the 1.0 map test
  (``u_apb._0054_``), and its load is moved to that net ORed with
  ``apb_paddr`` = 0x008. The D input of ``u_apb.read_data_q`` [12:0] is
  ORed with ``motion_q`` [i] and ``core_address_q`` = 0x008. Address 0x008
  reads 0 in revision 1.0, so each OR leaves every other address as it was.

Apart from fill, the patch removes no cell of 1.0 and resizes none.

Placement, clock, scan and reset
================================

The script reads the 1.0 final database as make builds it. The vector
registers that feed the count lie in the centre, near (870, 850) um, and the
read data register that takes ``MOTION`` lies in the north-east, near
(2,680, 2,045) um, so the new logic is placed in two groups.
``last_q``, ``field_count_q`` and their gates stand beside
``u_colour_map.arrival_q``, and ``motion_q`` beside ``u_apb.read_data_q``.
Each gate starts at the mean of the cells that it connects to, so the gates
of ``motion_q``'s input split the 2 mm between the groups, and the
repair buffers what remains long. The new cells are then legalized alone
while every start cell is locked, so no start cell moves. The macro carries
no spare cells, so fill cells give way where new cells land, and the gaps
are filled again. The change therefore needs new base layers, and a
metal-only change is not possible on this layout.

Each new register is a scan flop like the others. Each group joins the
``core_clk`` chain of the register that it stands beside, right after that
register, so chain 1 grows from 1,260 to 1,274 flops (``arrival_q``) and
chain 13 from 1,260 to 1,273 flops (``read_data_q`` [0]). The other chains
stay as they are, and no chain mixes clocks or ends on a synchronizer. The
patch writes the chain report in the flow's format, from which the scan
shift check takes the lengths. Reset and scan enable come from the nets of
the group's register through new buffers of at most eight loads each, so no
1.0 net gains more than two loads, and ``last_q``, which has no reset, gets
a tie cell. Each new flop takes its clock from the nearest ``core_clk``
leaf of the existing tree that has room under the fanout limit of eight,
and its insertion delay is reported against the 1.0 register spread.

Routing and repair
==================

Global routing runs incrementally. The repair may add buffers and size new
cells on the nets that the patch created or changed, and nothing else,
because every start cell, every other start net and every clock net is held
for it. Only the nets that the patch or the repair created, or whose pins
changed, lose their wires and are routed again.

The first pass repairs on placement estimates, which miss the skew between
the leaves that the new flops take and so the hold of their scan paths. As
in the 1.0 flow, the routed change is therefore extracted by sign-off, and
a second pass repairs hold on those parasitics, again on the change's own
cells and nets alone. The script then writes the database, DEF, GDS and
netlist of revision 1.1, and each pass fails if a start cell has moved.

Sign-off
========

The ECO has its own sign-off configuration, ``signoff/darling_oxi_motion.toml``,
named ``darling_oxi-motion``, which includes the locked limits unchanged. Its
design is the patched copy's design description, its synthesis netlist the
patched RTL's, and its ``[frozen]`` table starts from the 1.0 final layout
and keeps the ports, pins, pin order, outline and placement. The placement
check does not count fill cells, so fill needs no exception. Its own goals bound the
figures of the following table, which the patch sets before any repair.

=================== ========== ===============================================================
Figure              Bound      Basis
=================== ========== ===============================================================
``cells_moved``     0          start cells are locked
``cells_added``     250        160 cells of the patch (27 flops, 102 gates of the cones, 22
                               cells of the APB terms, 8 reset and scan enable buffers and a tie),
                               and up to 90 repair buffers
``nets_rerouted``   420        about 190 new nets, about 80 start nets whose pins change, the
                               neighbours that the router moves aside, and up to 90 nets of
                               repair
=================== ========== ===============================================================

The project's own checks run on the ECO layout as on 1.0: scan shift through
every chain, the lengthened ones included, four-state reset, layout, clock
tree and targets.
