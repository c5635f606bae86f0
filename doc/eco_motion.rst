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

No tool computes a functional patch, so it is derived in two parts and
proved by the equivalence check against the patched RTL.

* The new registers and their fan-in cones are taken from a synthesis of the
  patched RTL with the 1.0 synthesis script. A cone is followed back to
  registers and ports, whose nets in the 1.0 database are found by register
  name (``u_colour_map.arrival_q``, ``u_colour_map.good_q``,
  ``u_search.u_control.vector_count``, ``u_search.u_control.block_row_q``).
  Its gates are added under new names, and the new registers become scan
  flops as in the flow.
* The APB change touches logic that synthesis has merged with the rest of
  the map, so it is written by hand as two OR terms that add cells and
  remove none. The address decode of the ``pclk`` half is found in the 1.0
  netlist as the net whose function of ``apb_paddr`` equals the 1.0 map
  test, and its loads are moved to that net ORed with ``apb_paddr`` = 0x008.
  The D input of ``u_apb.read_data_q`` [12:0] is ORed with ``motion_q`` [i]
  and ``core_address_q`` = 0x008. Address 0x008 reads 0 in revision 1.0, so
  each OR leaves every other address as it was.

The patch removes no cell and resizes none of the 1.0 cells outside the
repair of section 4.

Placement, clock, scan and reset
================================

The script reads the 1.0 final database as make builds it. The new cells are
placed in free sites beside their drivers and loads, in the colour map and
APB slave of the north-east region, by legalizing them alone while every
start cell is locked, so no start cell moves. The macro carries no spare
cells, so fill cells give way where new cells land, and the gaps are filled
again. The change therefore needs new base layers, and a metal-only change
is not possible on this layout.

Each new register is a scan flop like the others. The 27 new flops join the
``core_clk`` chain that holds ``u_colour_map.arrival_q``, right after that
flop, so that chain grows by 27 flops and the other chains stay as they are.
Their ``scan_en`` and
reset pins join the nets of ``u_colour_map.arrival_q``, whose reset is the
core reset of the colour map. Their clock comes from the existing
``core_clk`` tree, from the leaf nets of the colour map registers beside
them within the fanout limit of eight, or from a new leaf buffer on the net
that drives those leaves. Their insertion delay is reported against the 1.0
register spread.

Routing and repair
==================

Global routing runs incrementally, and only the nets that the patch created
or whose pins it changed lose their wires and are routed again. Setup and
hold are then repaired with sign-off's parasitics of the 1.0 layout, and the
script writes the database, DEF, GDS and netlist of revision 1.1.

Sign-off
========

The ECO has its own sign-off configuration, ``signoff/darling_oxi_motion.toml``,
named ``darling_oxi-motion``, which includes the locked limits unchanged. Its
design is the patched copy's design description, its synthesis netlist the
patched RTL's, and its ``[frozen]`` table starts from the 1.0 final layout
and keeps the ports, pins, pin order, outline and placement. Fill cells are
excepted from the placement check, with that reason. Its own goals bound the
figures of the following table.

=================== ========== ===============================================================
Figure              Bound      Basis
=================== ========== ===============================================================
``cells_moved``     0          start cells are locked
``cells_added``     see run    logic, flops, clock and hold buffers, and fill
``nets_rerouted``   see run    nets created or whose pins changed
=================== ========== ===============================================================

The project's own checks run on the ECO layout as on 1.0: scan shift through
every chain, the lengthened one included, four-state reset, layout, clock
tree and targets.
