==========================================
Own checks on bad inputs
==========================================

.. sectnum::

Method
======

Darling-OXI keeps checks of its own beside the sign-off command. Six of
them are in this record: the floorplan and scan target check, the layout
check, the target report, the four-state reset check, the clock tree report
and the scan shift check. Each check was fed a bad input by hand, made from a copy of the
layout of run r04 (commit 705daa5) in a scratch folder outside the work
tree, written here as ``$SCRATCH``. The build itself was left as it was.
Every command was run from the work tree on at most four threads.

These are one-time runs by hand, not committed tests, and CI does not
repeat them. Two checks passed their bad input, so each was fixed in a
commit of its own and run again on the same input. The target report
gained its bars in this work, so its bad inputs were also run on the
report as it was before.

Results
=======

The following table gives each check, its bad input and its exit code
before and after the fixes of this record.

=============================== ============================================ ========== ==========
Check                           Bad input                                    Before     After
=============================== ============================================ ========== ==========
Floorplan and scan targets      ``m_ov_tvalid`` pin moved to the west edge   1          1
Layout                          three lines of a router marker               1          1
Target report                   ``utilization less SRAMs`` line removed      1          1
Target report                   utilization less SRAMs of 57.1%              0 (missed) 1
Four-state reset                ``m_ov_tvalid`` register without its reset   0 (missed) 2 (make)
Clock tree report               ``m_ov_tvalid`` register clock pin cut       0 (missed) 1
Scan shift                      scan inputs of two chain 7 flops swapped     1          1
=============================== ============================================ ========== ==========

Floorplan and scan target check
===============================

The copy of the placed DEF had the ``m_ov_tvalid`` pin moved from the east
edge to the west edge, and nothing else changed.

::

   before   + PLACED ( 3221640 1715700 ) N ;
   after    + PLACED ( 360 1500000 ) N ;

The check was run as the floorplan-check target runs it.

::

   python3 scripts/check_floorplan.py $SCRATCH/floorplan_pin/place.def \
       --report $SCRATCH/floorplan_pin/place_regions.rpt

It printed its region and chain tables as on the good layout, then the
following lines, and exited with 1.

::

   FAIL pin m_ov_tvalid at 0.4 1500.0 is off its east range
   FAIL

The specification lists the starting utilization of 56% under this check,
but the check does not read it. The target report holds it from commit
02df427 on (see `Target report`_).

Layout check
============

The copy of the reports folder had three lines of a short on Metal2 added
to the router's marker report of the hold repair stage, which is empty on
run r04.

::

   python3 scripts/check_layout.py $SCRATCH/layout_marker/reports

It printed the following lines and exited with 1.

::

   PASS  flow_setup_slack   setup WNS
   PASS  flow_hold_slack    hold WNS
   FAIL  flow_router_drc    3 lines of router markers

A second copy without the ``worst slack min`` line of the final summary
gave ``FAIL no hold slack in the summary`` and exit code 1.

Target report
=============

Commit 02df427 gave the target report its bars. The starting utilization
less SRAMs must lie from 55.9 to 56.5%, which is 56% widened by the
rounding of the die to whole micrometres and of the core to whole rows and
sites. The die must be 3:2 within 0.5%, as the locked outline goal of the
sign-off limits. The clock tree figures have no bar in the specification
and print ``none``, and no clock-tree slew is read, because the constraints
set no clock-path transition limit. On the reports of run r04 the report
passes, with 56.3% and 1.500.

The first copy of the reports folder had the ``utilization less SRAMs``
line removed from the floorplan stage's outline report. The report before
and after the bars printed the same line and exited with 1.

::

   python3 scripts/check_targets.py --reports $SCRATCH/targets_section/reports
   check targets: no utilization in outline.rpt

The second copy had the utilization changed from 56.3% to 57.1%. The
report before the bars printed the figure and exited with 0. With the bars
it printed the following lines and exited with 1.

::

   python3 scripts/check_targets.py --reports $SCRATCH/targets_util/reports
   cell utilization less SRAMs, floorplan           57.100  %     55.9 to 56.5      FAIL    outline.rpt
   die width to height                               1.500        1.4925 to 1.5075  pass    outline.rpt
   check targets: off the bar: cell utilization less SRAMs, floorplan

Three more copies each failed with exit code 1. The first had a die of
3,300.0 x 2,148.0 um in the outline report, the second ``nan`` as the
latest SRAM clock arrival of the slow clock tree table, and the third a
clock-path ``set_max_transition`` line added to a copy of the common
constraints, given with ``--constraints``. They printed the following
lines, in that order.

::

   check targets: off the bar: die width to height
   check targets: unparsed line in final_clock_tree_slow.rpt: 'core_clk   sram             13      1.383        nan      0.190'
   check targets: clock-path slew is limited in $SCRATCH/targets_slew/constraints/darling_oxi_common.sdc, and no slew figure is read

Four-state reset check
======================

The copy of the final netlist had the ``RESET_B`` pin of the register
``u_egress.m_ov_tvalid$_DFF_PN0_`` tied to ``1'b1`` in place of its reset
net, so ``m_ov_tvalid`` comes from a register without a reset. The check
was run through its make target, which uses the simulator command of the
project's tool settings.

::

   make reset-check-final RESET_FINAL=$SCRATCH/reset_tvalid/darling_oxi.v \
       RESET_BUILD=$SCRATCH/reset_tvalid/out

The check passed, with exit code 0.

::

   RESET CHECK PASS: 1500 core and 676 pclk samples, 6 transfers, scan_out unchecked

The testbench sampled the outputs only after both resets were released,
and the clocks run during the reset, which the Darling-OXI interface
specification (Resets) counts in cycles of both clocks. The register loads
the zero of ``framing_2[2]`` at the first ``core_clk`` edge inside the
reset, so the output was known at every sample, although the same section
wants ``m_ov_tvalid`` low while ``core_rst_n`` is low, and the reset is
asserted asynchronously. Commit df095c0 asserts both resets by an edge at
1 ns and samples every output once at 2 ns, before the first clock edge.
Run again on the same copy, the check printed the following lines (the
testbench's messages without the simulator's prefix), and make exited with
2 after the recipe's exit code 1. The time is in picoseconds.

::

   2000 m_ov_tvalid is unknown (0000000000000000000000000000000x)
   RESET CHECK FAIL: 1 unknown samples, 6 of 6 transfers
   reset check final: failed, see $SCRATCH/reset_tvalid/out2/final.log
   make: *** [tests/reset/reset.mk:42: reset-check-final] Error 1

On the RTL, the synthesized netlist and the final netlist of run r04 the
changed check passes, each with the line ``RESET CHECK PASS: 1 sample in
reset, 1500 core and 676 pclk samples after it, 6 transfers``. A register
without a reset that does not drive an output directly, and that loads a
known value at the first edge, still passes, because the check asks only
that the outputs are known.

Clock tree report
=================

The copy of the final database had the ``CLK`` pin of the same register,
``u_egress.m_ov_tvalid$_DFF_PN0_``, disconnected from
``clknet_leaf_321_core_clk`` by an odb script in the router. The report was
run with the clock-reports target's command line for the slow corner, by
hand, because make would have rebuilt the layout from the copied build's
file times.

::

   BUILD_DIR=$SCRATCH/clock_pin/build FLOW_THREADS=4 CLOCK_CORNER=slow \
       CLOCK_SPEF_DIR=build/darling_oxi/signoff_final/parasitics \
       $(LAYOUT) flow/clock_report.tcl

with ``$(LAYOUT)`` as the tool settings give it at ``TOOL_THREADS=4``. The
parasitics reader warned that the clock net has no such pin, and the
report exited with 0 and a clean table.

::

   core_clk   register      18890      1.854      2.334      0.479

The register had dropped out of every clock's register list, so the table
counted 18,890 registers in place of 18,891. Commit ac3b8e1 fails the
report on any register clock pin or clock gate input that no clock
reaches. Run again on the same copy, it printed the following line and
exited with 1.

::

   clock report: no clock at u_egress.m_ov_tvalid$_DFF_PN0_/CLK

On the final database of run r04 the changed report gives the same tables
at both corners as before. A missing parasitics file for the corner also
fails, with the reader's error that the file cannot be read and exit code
1.

Scan shift check
================

The scan shift check was run after its move to the four-state simulator
(commit 2e3a217). The copy of the final netlist had the ``SCD`` connections
of two flops of chain 7 swapped, ``u_search.u_window.g_row[22].pixels[111]``
at position 400 and ``u_search.u_window.g_strip[22].word[33]`` at position
800, so that the chain skips 400 flops.

::

   make scan-check SCAN_NETLIST=$SCRATCH/scan_bad/darling_oxi.v \
       SCAN_BUILD=$SCRATCH/scan_bad

The other fifteen chains printed ``ok``. Chain 7 printed the following
line, and the check ended with the lines after it. ``run_scan.py`` exited
with 1 and make with 2.

::

   chain  7  core_clk  expected  1260  measured   860  wrong bits    63  FAIL
   FATAL: tests/scan/scan_shift_tb.sv:207: SCAN CHECK FAIL: 1 of 16 chains
   scan check: failed with exit code 1, see $SCRATCH/scan_bad/scan.log
