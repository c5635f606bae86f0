==========================================
Darling-OXI release notes
==========================================

.. sectnum::

Releases
========

Darling-OXI is hardened as one flat IHP SG13G2 macro, ``darling_oxi``, at
111 MHz (releases 1.0 to 1.2) or 125 MHz (releases 1.3 to 1.6.1). Release 1.0
is the first layout. Revision 1.1 adds the ``MOTION`` register, which
counts the blocks of each field that the motion threshold suppressed, and
revision 1.2 lays the same RTL out in a 9% smaller die. Revision 1.3 is a
125 MHz speed grade of that RTL in 1.2's outline, and revision 1.4 is that
grade with spare cells, so that its next change can be made in the metal
layers alone. Revision 1.5 is that change: a ``CTRL`` register whose
``BLANK`` bit hides the overlay, made on 1.4's spares in the metal layers
alone. Revision 1.6 adds a memory built-in self-test of the twelve SRAMs
and lays the grade out afresh with it, with 1.5's ports and pins. Release
1.6.1 repairs two defects of 1.6 in a new layout with 1.6's ports and
pins.

Each release below is given with its figures, how it was built, how it
is rebuilt and checked, and its limits. Every figure names the run that
made it, and the run records give the reports behind it. The releases
are given newest first, and each later release leaves the earlier ones as
they were built. Limits that bear on every release are given once, in
section Limitations of every release.

Release 1.6.1
=============

Release 1.6.1 is signed off. Run r24 built it from a clean checkout of
commit e00dff7 with an empty build folder. It built release 1.6 (its
final DEF byte for byte that of run r21), laid out the repaired RTL, added
its spares, and gave SIGNOFF PASS on the configuration
``darling_oxi_repair`` with ``--record`` and again with ``--release``. The
project's own checks passed on the final layout but the clock check by
group and two placed region densities, which stay listed (Limitations).
The hand-off views and the spare map were built and read back, each mode's
SDC written once a corner and within 0.159 ps of sign-off.

.. figure:: ../runs/darling_oxi_repair.png

   Routed layout of release 1.6.1, run r24

Change
------

Release 1.6.1 is built from commit e00dff7. The commits after it add the
testbench's description, records, documents and run r24's figures in
``runs/signoff.csv``; they leave the RTL, the testbench and the layout
scripts as they are.

Release 1.6.1 repairs two defects that every release since 1.0 carries.
The ``pclk`` half's copy of the core reset is reset to "ready" by the APB
reset and samples ``core_rst_n`` only at the two ``pclk`` edges after it,
so a core access taken in those cycles could be failed with
``apb_pslverr`` once the copy fell and still be performed when the core
reset ended with the request pending. The ``pclk`` half now holds a core
access, neither taking nor failing it, until the copies of the core reset
and of the acknowledge have sampled the core half at two ``pclk`` edges
after the APB reset. The core half's copy of the APB reset passes a
synchronizer of the same length under the same reset as the request, so
its reset value never meets a request, and it is left as it is. The input
checks were masked while the engine was idle, and a new field's error flag
started clear, so a length error on a white-light row 0 that began before
the field start reached no field from idle and the old field while the
engine ran. Such an error is now held with the age of its row and charged
to line 0 of a field that starts within 64 cycles of the row's start, in
the field's first cycle, both from idle and while the engine runs; the old
field keeps what it gets (specification, Field starts and engine state).

Make builds release 1.6.1 from a copy of release 1.6's patched sources
with ``repair/rtl.patch`` and the testbench patch
``repair/bench/bench.patch``, written from the specifications. The runs
``reset_order`` and ``row0_cut`` of the sign-off bench and the full-field
run ``row0_field`` fail on release 1.6's RTL and pass on 1.6.1's
(``repair/bench/README.rst``). The layout is 1.6's flow with revision
1.7's spare pockets along the SRAM edges and at nine named points, and
1.7's repairs of the routed layout (``flow/repair/settings.tcl``); trials
t1 to t4 of record r24 show why each was taken.

Status
------

The following table gives each target of the specification against the
measured result of release 1.6.1, from run r24.

.. list-table::
   :header-rows: 1
   :widths: 18 24 38 20

   * - Target
     - Specification
     - Measured
     - Source
   * - Main clock
     - 125 MHz (8.0 ns), setup at the slow corner, 5% OCV, 270 ps
     - setup WNS +0.264 ns (func), the line store's read into its output
       flop; in shift +2.495 ns on the core reset pin's recovery check
     - sign-off, run r24
   * - Hold
     - slow and fast corners, 50 ps
     - +0.043 ns at the fast corner, +0.255 ns at the slow corner
     - sign-off, run r24
   * - Overlay latency and throughput
     - exactly 39,504 cycles, 960 beats in every line
     - 39,504 and 960 in the workload run and in the video run after a
       memory test and the core reset
     - sign-off bench, run r24
   * - Resets
     - interface specification, Resets
     - no failed write lands with ``core_rst_n`` released 0 to 120 ns
       after ``presetn`` in 2 ns steps, over 366 writes from the first
       three ``pclk`` cycles
     - sign-off bench run ``reset_order``, run r24
   * - Input checks
     - specification, Field starts and engine state
     - a length error on white-light row 0 before a clean start sets
       ``LINE_LENGTH`` and forces every row of the new field, from idle and
       right after a complete field
     - sign-off bench run ``row0_cut``, run r24; ``make repair-bench-long``
   * - Memory test
     - interface specification, revision 1.6
     - every memory test run passes, as in 1.6
     - sign-off bench, run r24
   * - Function
     - release 1.6's with the two repairs
     - final netlist proved equal to the synthesized and the patched RTL
     - sign-off equiv and rtl, equivalence check, run r24
   * - Boundary
     - release 1.6's ports, pins, pin order and outline
     - the same, against 1.6's final DEF
     - sign-off frozen, run r24
   * - Spare cells
     - outputs open, every register within 200 um of a complete group
     - 109 groups, 2,725 spares, 0 shut in, farthest register 200.0 um
       (95th percentile 172.0 um)
     - spare check, run r24
   * - Size
     - about 100,000 cells
     - 102,824 synthesized, 124,323 placed
     - sign-off, run r24
   * - Clock plan
     - the grade plan's windows by sink group, SRAM lead, lane offset
     - SRAM group with the 13 test clock pins in its window at every
       corner; misses listed under Limitations
     - clock check, run r24
   * - Clock-tree slew
     - at most 150 ps at the typical corner
     - 141 ps
     - sign-off clocks, run r24
   * - Power and drop
     - planned for 150 mW, 3% drop per rail
     - workload 79.70 mW and 0.069% (0.83 mV); memory test 232.2 mW and
       0.101% (1.21 mV)
     - sign-off power and ir, run r24; the test's in the work tree on the
       same final DEF
   * - DRC, LVS
     - clean, no waiver
     - 0 DRC markers with the kit's extra rules (density not checked), LVS
       clean
     - sign-off, run r24
   * - Coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20
     - 98.6% lines, 97.7% branches; 26 of 30 and 19 of 20 caught
     - sign-off, run r24
   * - Scan
     - 16 chains, no clock mixed
     - 1,340 flops on 14 ``core_clk`` chains, 1,332 on the fifteenth, 80
       on the ``pclk`` chain, every chain shifts; 109 spare flops on no
       chain
     - scan check, run r24

Against release 1.6
-------------------

The following table compares release 1.6.1 with release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6 (r21)
     - Release 1.6.1 (r24)
   * - Setup WNS, func, slow
     - +0.278 ns
     - +0.264 ns
   * - Hold WNS, fast
     - +0.040 ns
     - +0.043 ns
   * - Power, typical corner, workload
     - 78.79 mW
     - 79.70 mW
   * - Power, typical corner, memory test
     - 231.1 mW
     - 232.2 mW
   * - Static IR drop, workload
     - 0.126% (1.51 mV)
     - 0.069% (0.83 mV)
   * - Static IR drop, memory test
     - 0.116% (1.39 mV)
     - 0.101% (1.21 mV)
   * - Cells synthesized, placed
     - 102,639, 123,795
     - 102,824, 124,323
   * - Flops on the scan chains
     - 20,163
     - 20,172
   * - Spare groups, spares
     - 114, 2,850
     - 109, 2,725
   * - Placed regions centre, south-west, north-east
     - 83.0%, 82.4%, 82.6%
     - 83.1%, 78.9%, 82.6%
   * - Final regions centre, south-west, north-east
     - 86.6%, 88.6%, 85.9%
     - 87.1%, 85.7%, 86.3%

The test's power is read on the testbench's ``+test=mbist`` run from the
landing edge of the start to ``DONE`` (``make repair-test-power``), in the
work tree at commit e00dff7 on the final DEF of run r24 (the same sha256,
147dc6e8...), with video going on through the test as for 1.6.

Build and checks
----------------

The hand-off is rebuilt with ``make repair-signoff`` and then ``make
repair-views``. ``make repair-signoff`` builds release 1.6 and the new
layout, runs the whole sign-off of ``darling_oxi_repair`` and then the own
checks (``make repair-own-checks``), as for 1.6. ``make repair-bench-long``
runs the full-field runs on the repaired sources, ``make
repair-hand-mutants`` the mutants planted by hand in the repaired logic,
``make repair-test-power`` the memory test's power and drop, and ``make
repair-picture`` the picture of this section.

For release 1.6.1, CI adds the bench at 8.0 ns on the patched sources with
its full-field runs, the new layout with its early and floorplan checks,
the spare stage with its layout and spare checks, and the equivalence of
both netlists (``make repair-ci``), in place of revision 1.7's checks and
layout, which ``make power-ci`` runs. A clean clone with an empty HOME
ran CI at commit e00dff7 beside the record run of r24 and the work tree's
runs, and passed in 42 minutes 49 seconds, over CI's 30 minutes, with
1.6.1's final DEF that of run r24 (147dc6e8...). No time on an idle
machine was taken.

Limitations
-----------

The following limits of release 1.6.1 are known. The first two stand in
``signoff/pending`` as misses of the project's own checks. The limits of
every release are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Limit
   * - Clock check by group
     - at the slow corner lanes' first stage arrives from 2.213 ns against
       the window's 2.300 ns, the launch registers from 2.078 ns against
       2.100 ns, and the registers from 1.998 to 2.351 ns against 2.100 ns
       with a spread of 0.352 ns against 0.300 ns; at the fast corner the
       lanes' first stage arrives from 0.996 ns against 1.000 ns. Release
       1.6 missed by 23 and 3 ps. The early leaves are sg13g2_buf_2, the
       smallest size that the clock balance takes, so it resized three
       leaves; sign-off's clocks check passes. No attempt was made on this
       layout
   * - Placed region density
     - the centre and north-east regions are placed 83.1% and 82.6% full
       against the plan's 82% bar, listed by the floorplan check as misses,
       because the test logic fills release 1.2's fixed outline. Routing
       ends with no marker
   * - Row 0 rule against the model
     - the RTL charges a length error on a white-light row 0 that began up
       to 64 cycles before a clean start, as the specification states. The
       reference model also charges one on a narrowband line or a later
       white-light row that begins in those cycles, and one cut before a
       core reset, which the RTL does not; no run covers these cases
       (``repair/bench/README.rst``, Not covered)
   * - Mutants
     - the draw's four survivors of 30 are release 1.6's (the line store
       collar's first-address hold, the line command stage's lost reset,
       NB0's ``A_BIST_REN`` stuck at 1, the narrowband band's
       ``read_b_q`` lost reset). Of 20 in control logic one survives: the
       egress's ``start_q`` inverted as the condition of ``own_parity_q``,
       which shows only at a field boundary. Planted in a copy, it fails
       the full-field runs ``unclean_start`` (2,264 errors) and ``motion``
       (1,536 errors) of ``make repair-bench-long``, which sign-off's
       mutant check does not run. Of 11 mutants planted by hand in the
       repaired logic, 10 are caught and the eleventh cannot act
   * - Release 1.6's limits
     - the compare registers' placement, ``BIST_EN``'s missing timing arc,
       the memory test's coverage and the test power read with video
       running stand as for release 1.6

Release 1.6
===========

Release 1.6 is signed off. Run r21 built it from a clean checkout of
commit 9c42089 with an empty build folder. It built releases 1.3, 1.4 and
1.5 (their final DEFs byte for byte those of runs r15, r17 and r19), laid
out the patched RTL of revision 1.6, added its spares, and gave SIGNOFF
PASS on the configuration ``darling_oxi_mbist`` with ``--record`` and again
with ``--release``. The project's own checks passed on the final layout but
the clock check by group, whose two misses stay listed. The hand-off views
and the spare map were built and read back, with one figure of the
hand-off SDC 0.649 ps off its 0.5 ps bar (Limitations).

.. figure:: ../runs/darling_oxi_mbist.png

   Routed layout of release 1.6, run r21

Change
------

Release 1.6 is built from commit 9c42089. The commits after it name the
test run in the test-power configuration, narrow CI's layouts, and add
records, documents and run r21's figures in ``runs/signoff.csv``; they
leave the RTL, the testbench and the layout scripts as they are.

Revision 1.6 adds a memory built-in self-test (Darling-OXI revision 1.6
memory test plan). A write of 1 to ``MBIST_CTRL`` (0x010) runs four passes
of March C- on all twelve SRAMs at once through their own test inputs, and
``MBIST_STATUS``, ``MBIST_FAIL`` and ``MBIST_FIRST`` give the outcome
exactly 40,974 cycles of ``core_clk`` after the write lands, 327.792 us at
8.0 ns (interface specification, Memory test). The overlay is held off
from the start until the core reset. One sequencer by the APB block sends
a registered command through a centre stage and a stage for each SRAM
group to a collar by each SRAM, and the results return the same way. Each
SRAM's test clock pin hangs on its functional clock pin's net.

The sources of 1.0 to 1.5 are untouched. Make builds revision 1.6 from a
copy with release 1.1's and 1.5's patches and then ``mbist/rtl.patch``,
with the new modules as files of their own (``mbist/rtl/``), and the
testbench patch ``mbist/bench/bench.patch``, written from the
specification by someone other than the RTL's author. The design review
(Revision 1.6 review) worked the plan's cases on trial t4 and found M1 to
M9, and record r20 gives the layout trials.

The layout takes release 1.3's macro places and 1.5's pins in release
1.2's outline. The placement stage holds each collar's registers at its
SRAM's test pins, the stages at the plan's points and the sequencer by the
APB block, found by query (``flow/mbist_place.tcl``), and keeps pockets of
fill on a 160 um grid free for the spares (``flow/spare_pockets.tcl``).
Repair keeps 30% under Liberty's slew and capacitance limits, and the ECO
stage resizes clock leaves towards the grade's windows. The spare stage of
1.4 then adds 114 groups with every spare output open.

Status
------

The following table gives each target of the specification against the
measured result of release 1.6, from run r21.

.. list-table::
   :header-rows: 1
   :widths: 18 24 38 20

   * - Target
     - Specification
     - Measured
     - Source
   * - Main clock
     - 125 MHz (8.0 ns), setup at the slow corner, 5% OCV, 270 ps
     - setup WNS +0.278 ns (func), an SRAM read; in shift +3.703 ns on
       the core reset pin's recovery check
     - sign-off, run r21
   * - Hold
     - slow and fast corners, 50 ps
     - +0.040 ns at the fast corner, +0.241 ns at the slow corner
     - sign-off, run r21
   * - Overlay latency and throughput
     - exactly 39,504 cycles, 960 beats in every line
     - 39,504 and 960 in the workload run and in the video run after a
       memory test and the core reset
     - sign-off bench, run r21
   * - Memory test
     - interface specification, revision 1.6
     - every run of the testbench passes; the fault bench finds all 34
       faults of the claimed classes, with the right fail bit and first
       address, and the 4 listed escapes escape
     - sign-off bench, run r21; ``make mbist-faults``
   * - Test time
     - given exactly
     - 40,974 cycles, 327.792 us at 8.0 ns
     - sign-off bench, run r21
   * - Function
     - release 1.5's with the memory test
     - final netlist proved equal to the synthesized and the patched RTL
     - sign-off equiv and rtl, equivalence check, run r21
   * - Boundary
     - release 1.5's ports, pins, pin order and outline
     - the same, against 1.5's final DEF
     - sign-off frozen, run r21
   * - Spare cells
     - outputs open, every register within 200 um of a complete group
     - 114 groups, 2,850 spares, 0 shut in, farthest register 200.0 um
       (95th percentile 173.3 um)
     - spare check, run r21
   * - Size
     - about 100,000 cells
     - 102,639 synthesized, 123,795 placed
     - sign-off, run r21
   * - Clock plan
     - the grade plan's windows by sink group, SRAM lead, lane offset
     - SRAM group with the 13 test clock pins in its window at every
       corner; lanes 20 and 21's first stage from 2.277 ns against 2.300
       ns, register spread 0.303 ns against 0.300 ns at the slow corner
     - clock check, run r21
   * - Clock-tree slew
     - at most 150 ps at the typical corner
     - 136 ps
     - sign-off clocks, run r21
   * - Power and drop
     - planned for 150 mW, 3% drop per rail
     - workload 78.79 mW and 0.126% (1.51 mV); memory test 231.1 mW and
       0.116% (1.39 mV)
     - sign-off power and ir, run r21
   * - DRC, LVS
     - clean, no waiver
     - 0 DRC markers with the kit's extra rules (density not checked), LVS
       clean
     - sign-off, run r21
   * - Coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20
     - 98.6% lines, 97.7% branches; 26 of 30 and 19 of 20 caught
     - sign-off, run r21
   * - Scan
     - 16 chains, no clock mixed
     - 1,339 flops on each ``core_clk`` chain, 78 on the ``pclk`` chain,
       every chain shifts; 114 spare flops on no chain
     - scan check, run r21

Against release 1.5
-------------------

The following table compares release 1.6 with release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (r19)
     - Release 1.6 (r21)
   * - Setup WNS, func, slow
     - +0.302 ns
     - +0.278 ns
   * - Hold WNS, fast
     - +0.0497 ns
     - +0.040 ns
   * - Power, typical corner, workload
     - 70.97 mW
     - 78.79 mW
   * - Power, typical corner, memory test
     - \-
     - 231.1 mW
   * - Static IR drop, workload
     - 0.074% (0.88 mV)
     - 0.126% (1.51 mV)
   * - Static IR drop, memory test
     - \-
     - 0.116% (1.39 mV)
   * - Cells synthesized, placed
     - 98,966, 119,377
     - 102,639, 123,795
   * - Memory test time
     - \-
     - 40,974 cycles, 327.792 us
   * - Placed regions centre, south-west, north-east
     - 1.3's: 79.2%, 77.3%, 78.3%
     - 83.0%, 82.4%, 82.6%
   * - Final regions centre, south-west, north-east
     - 1.4's: 82.8%, 85.2%, 83.9%
     - 86.6%, 88.6%, 85.9%

The test's power is read on the testbench's ``+test=mbist`` run from the
landing edge of the start to ``DONE`` (``make mbist-test-power``,
configuration ``signoff/darling_oxi_mbist_test.toml``). It ran in the work
tree at commit 6056518 on the final DEF of run r21 (the same sha256,
3c97a3f6...), and gave 231.1 mW, of which the SRAMs take 140.0 mW and the
cells outside them 91.1 mW (workload: 11.6 and 67.2 mW), with a static drop
of 0.116% (1.39 mV). That run starts the test in mid-line while video goes
on, so the video path toggles as in the workload. Design review M7 expected
the Liberty to count the functional enables' accesses as well; the SRAMs'
140.0 mW lies within the plan's 146.1 mW for the test's own accesses, so
no such second access shows, but a run without video was not made.

Build and checks
----------------

The hand-off is rebuilt with ``make mbist-signoff`` and then ``make
mbist-views``. ``make mbist-signoff`` builds releases 1.3 to 1.5 and the
new layout, runs the whole sign-off of ``darling_oxi_mbist`` and then the
own checks (``make mbist-own-checks``): the flow's own checks (scan shift
through every chain, the four-state reset check of the RTL, synthesized
and final netlists with the test logic, layout and clock reports), the
floorplan and scan check with the memory test's bars on the placed layout
and the regions of the final one, the spare check with its reach and open
outputs, the clock check by group with the test clock pins among the SRAM
sinks, TopMetal2 spacing, and the equivalence of both netlists with the
patched RTL. ``make mbist-test-power`` gives the test's power and drop,
``make mbist-faults`` runs the fault bench, ``make mbist-faults-gate`` the
same cases on the synthesized netlist (or another by ``FAULT_NETLIST``),
``make mbist-hand-mutants`` the mutants planted by hand, and ``make
mbist-picture`` the picture of this section.

For release 1.6, CI adds the bench at 8.0 ns on the patched sources, the
fault bench, the new layout with its early and floorplan checks, the spare
stage with its layout and spare checks, and the equivalence of both
netlists (``make mbist-ci``). A clean clone with an empty HOME ran CI with all seven layouts at commit
c425d09 beside the release run of r21, rebuilding the final DEFs of 1.0 to
1.5 byte for byte those of runs r08, r10, r12, r15, r17 and r19 and 1.6's
that of r21, and passed in 42 minutes 36 seconds, over CI's 30. From
commit 2438682 CI builds the layouts of 1.3 to 1.6 and keeps the benches
of 1.0 to 1.2, whose layouts ``make signoff``, ``make eco-motion-signoff``
and ``make compact-signoff`` rebuild. So narrowed, CI passed in a clean
clone with an empty HOME in 27 minutes 28 seconds at commit 8fbf921, its
first six minutes beside the end of the release run, writing 10 GB, with
the final DEFs of 1.3 to 1.6 those of runs r15, r17, r19 and r21.

Limitations
-----------

The following limits of release 1.6 are known. The limits of every
release are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Limit
   * - Clock check by group
     - at the slow corner lanes 20 and 21's first stage arrives from 2.277
       ns, under the ``lane_first`` window's 2.300 ns, and the register
       spread is 0.303 ns against 0.300 ns; the lanes' offset over the
       launch registers keeps 0.098 ns against 0.050 ns and sign-off's
       clocks check passes. Three trials of leaf resizing missed it (record
       r20), because the early leaves have no slower size that keeps the
       150 ps sink slew
   * - Placed region density
     - the centre, south-west and north-east regions are placed 83.0%,
       82.4% and 82.6% full against the plan's 82% bar, and the floorplan
       check lists them as misses: the test logic adds 104,000 um2 of cells
       to release 1.2's fixed outline. Routing ends with no marker
   * - Compare placement
     - each collar's compare registers lie 143 to 1,140 um from their SRAM,
       so each read-data bit runs to them; repair keeps the electrical
       limits, and a rule that held them at the read-data pins overfilled
       the south-west strip (design review M1, M2)
   * - ``BIST_EN`` timing
     - no timing arc; a functional access pending when it changes is not
       specified by the macro's datasheet, and the result stands because
       the test rewrites every word first (design review M3)
   * - Test coverage
     - port B's read circuitry of the line store, the functional legs of
       the macros' input selection and the functional ``A_BM`` pins are not
       tested; coupling between bits whose indices agree in bits 0 to 2 (in
       the line store, in bit 0) can escape; the backgrounds are logical
       (plan, Limitations)
   * - Test power
     - read on a run in which video goes on through the test, which adds
       the video path's power; no run without video was made (design
       review M7)
   * - Mutants
     - three of the draw's four survivors lie in revision 1.6's logic: the
       line store collar's first-address hold, which no output can show by
       reasoning (not proved); the lost reset of the line command stage's
       control, which the running clock flushes during the core reset; and
       ``A_BIST_REN`` of NB0 stuck at 1, which adds only a read that nothing
       captures. The fourth, the lost reset of the narrowband band's
       ``read_b_q``, lies in release 1.0's logic. 13 of 14
       hand-planted mutants are caught, and the fourteenth is the same
       first-address hold (``mbist/bench/README.rst``)
   * - Hand-off SDC of 1.6
     - the read-back misses its 0.5 ps bar once: in mode func at the fast
       corner the worst setup, the input path from ``scan_in[1]`` to a
       read-data flop's scan input, reads 0.649 ps below sign-off's. Its
       budget counts from the clock's mean arrival, which the hand-off SDC
       takes from one reference pin for both corners, as in release 1.5
       (0.617 ps there). Every other figure is within 0.001 ps (run
       r21). Traced after the release: the view script loads both corners
       in one session, so one reference register is chosen for both
       (``u_search.u_window.g_row[4].pixels[126]``, 0.77 ps from the fast
       corner's mean arrival), where sign-off picks one for each corner
       (``u_green_band.g_sram[0].captured_q[58]`` at fast, 1.089312 against
       1.089961 ns). Release 1.6's views stay as released; the views of
       revision 1.7 write each mode's SDC once a corner
       (``VIEW_SDC_BY_CORNER``), which on 1.6's final layout reads +0.113 ps
       at func fast

Release 1.5
===========

Release 1.5 is signed off. Run r19 built it from a clean checkout of
commit d004276 with an empty build folder. It is release 1.4's routed
layout with eight of its spare cells put to use and 28 nets routed again.
Every other wire, every cell and every fill cell of 1.4 is left as it was,
so only the metal and via masks change. The run built releases 1.3 and 1.4
(their final DEFs byte for byte those of runs r15 and r17), made the change
and gave SIGNOFF PASS on the configuration ``darling_oxi_blank`` with
``--record`` and again with ``--release``. The project's own checks passed
on the changed layout, the mask change list found no base layer changed,
and the hand-off views and the updated spare map were built and read back.
One figure of that read-back misses its bar (Limitations of this release,
hand-off SDC of 1.5).

.. figure:: ../runs/darling_oxi_blank.png

   Routed layout of release 1.5 with its changed nets drawn in yellow and
   its eight used spares ringed, run r19

Status
------

The following table gives each target of the specification against the
measured result of release 1.5. Sign-off figures are from the whole
sign-off run r19 of the configuration ``darling_oxi_blank`` (commit
d004276), and the layout figures from the project's reports of the same
layout. Sections Release 1.4 to Release 1.0 give the figures of the
earlier releases.

.. list-table::
   :header-rows: 1
   :widths: 18 24 38 20

   * - Target
     - Specification
     - Measured
     - Source
   * - Main clock
     - 125 MHz (8.0 ns), setup at the slow corner, 5% OCV, 270 ps
     - setup WNS +0.302 ns (func), 1.4's path; +0.636 ns on the worst path
       through the change; in shift +2.998 ns on the core reset pin's
       recovery check, as in 1.4
     - sign-off, run r19; slack through the changed nets
   * - Hold
     - slow and fast corners, 50 ps
     - +0.050 ns at the fast corner, +0.246 ns at the slow corner; +0.155 ns
       on the worst changed net
     - sign-off, run r19
   * - APB clock, scan shift
     - ``pclk`` 50 MHz, shift 50 MHz
     - met in both modes at every corner
     - sign-off, run r19
   * - Port budgets
     - in ns, as specified
     - 1.3's constraints; crossings bounded by one 8.0 ns period
     - sign-off sdc and constrained checks, run r19
   * - Overlay latency
     - exactly 39,504 cycles
     - 39,504 on every beat of the workload run at 8.0 ns, with ``BLANK``
       set and cleared in it
     - sign-off bench, run r19
   * - Overlay throughput
     - 960 beats in every line
     - 960
     - sign-off bench, run r19
   * - ``CTRL`` and ``BLANK``
     - interface specification, revision 1.5: the exact beat of every
       change, both resets, the map
     - every short and long run of the revision 1.5 testbench passes, the
       exact beat checked in both directions in mid-line and at pixel (0, 0)
       of a field
     - sign-off bench, run r19; full-field runs
   * - Function
     - release 1.1's with revision 1.5's patch, cycle for cycle
     - final netlist proved equal to the resynthesized patched RTL and to
       the patched RTL
     - sign-off equiv and rtl, equivalence check, run r19
   * - Metal-only change
     - no cell added, removed, moved or resized, fill unchanged; changed
       nets alone rerouted
     - 0 cells added, moved, removed or resized; base layers, ports, pins,
       pin order and outline 1.4's; 28 nets rerouted, every other net's
       wiring 1.4's text for text
     - sign-off frozen against 1.4's final DEF, splice check, run r19
   * - Masks
     - no layer below Metal1's wiring changed
     - 8 masks differ: Via1 to Via4 and Metal2 to Metal5; no base layer, and
       Metal1, TopMetal1 and TopMetal2 the same
     - mask change list, run r19
   * - Spare cells
     - the change on 1.4's spares
     - 8 spares used (6 in g000, 1 in g076, 1 in g058); 2,640 left free, 177
       shut in by 1.4's wiring
     - spare check with the used spares, run r19
   * - Die
     - 3:2, at most 6,300,000 um2, release 1.2's outline
     - 3,072 x 2,048 um, 6,291,456 um2
     - sign-off goals, run r19
   * - Pins
     - release 1.2's edges and order
     - 1.4's pins, unchanged
     - sign-off frozen (pins and pin order), run r19
   * - Size
     - about 100,000 cells
     - 98,966 cells synthesized from the patched RTL, 119,377 placed, as 1.4
     - sign-off, run r19
   * - Clock plan
     - the grade plan's windows by sink group, SRAM lead, lane offset
     - every group in its window at the slow, typical and fast corners, the
       new flop among the registers
     - clock check, run r19, sign-off parasitics without OCV
   * - Clock-tree slew
     - register clock pins at most 150 ps at the typical corner
     - 136 ps, as in 1.4
     - sign-off clocks, clock check, run r19
   * - Static IR drop
     - 3% per rail
     - 0.074% (0.88 mV), fed at every TopMetal1 strap pin
     - sign-off, run r19
   * - Power
     - planned for 150 mW
     - 70.97 mW at 125 MHz, typical corner, workload run, of which 36.1 uW
       leakage
     - sign-off, run r19
   * - DRC, LVS
     - clean, no waiver
     - 0 DRC markers with the kit's extra rules (density not checked), LVS
       clean
     - sign-off, run r19
   * - Placement, grid, macros, routing, antenna
     - clean
     - passed, 0 router violations
     - sign-off, run r19
   * - Layers
     - signals Metal1 to Metal5, TopMetal2 free
     - nothing on TopMetal2
     - TopMetal2 check, views read back, run r19
   * - Coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20
     - 98.5% lines, 97.7% branches; 29 of 30 and 19 of 20 caught
     - sign-off, run r19
   * - Scan
     - 16 chains, no clock mixed
     - 1.4's chains with the new flop on chain 14 (1,251 flops), every chain
       shifts; 112 spare flops on no chain
     - scan check, floorplan and scan check, run r19

The design is flat, so the sign-off command's timing of the top is the flat
timing. The static IR drop is the macro's own. It is fed at every TopMetal1
strap pin, where the chip's TopMetal2 grid joins it, so the chip's own drop
comes on top.

Change
------

Release 1.5 is built from commit d004276. The commits after it add
documents, records, the picture and run r19's figures in
``runs/signoff.csv``, and leave the layout scripts as they are. It adds
``CTRL`` at 0x00C. While its bit 0, ``BLANK``, is 1, every overlay beat
leaves with alpha 0, and the beat that the output register takes at the
edge after a write lands is the first with the new value (interface
specification, Overlay blanking). The RTL and testbench changes are patches
on release 1.1's copy (``eco/blank/rtl.patch``, ``eco/blank/bench.patch``),
so the sources of 1.0 to 1.4 are untouched. The change is planned in the
Darling-OXI revision 1.5 change plan and was reviewed on a built trial.
The findings B1 to B7 and their fixes are in the design review (Revision
1.5 review), and the stage trials in record r18.

The change is a scripted stage on 1.4's routed database (``eco/blank/``).
The patch (``eco/blank/patch.tsv``) lists eight cells and eleven moved pins
on 1.4's net names, which were found by their function over the address
registers. The map decode of the ``pclk`` half needs no cell. One input of
an AND-OR-invert moves onto its other input's net, which takes 0x00C into
the map. ``map_patch.py`` maps the cells onto the spare map, the register
first and its cone in the register's group, and leaves out the 177 spares
whose outputs 1.4's Metal2 covers (``spare_access.tcl``). ``connect.tcl``
moves the pins, and ``route_changed.tcl`` routes the changed nets in a
scratch session in which every nearby net is held as special wiring.
``splice_routes.py`` puts their wiring into the layout and fails unless
every cell and every other net is 1.4's. The flow's finish step then writes
the final views.

The following table gives the spares used, with each one's distance from
its anchor (the drivers of the 1.4 nets it reads and the pins that move
onto its output) and to its farthest 1.4 pin.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 12 10 12 22

   * - Cell
     - Spare
     - Type
     - Place (um)
     - From anchor (um)
     - Farthest 1.4 pin (um)
     - Function
   * - ``ctrl_flop``
     - ``spare_g000_sdfrbpq_1_0``
     - scan flop with reset
     - 2828.2, 1950.5
     - 133.9
     - hook-ups below
     - ``BLANK``
   * - ``ctrl_mux``
     - ``spare_g000_mux2_1_1``
     - MUX2
     - 2857.4, 1965.6
     - 101.0
     - 101.0
     - its enable
   * - ``write_gate``
     - ``spare_g000_nand2_1_2``
     - NAND2
     - 2840.2, 1976.9
     - 118.8
     - 118.8
     - no write of 0x00C
   * - ``select_inv``
     - ``spare_g000_inv_1_0``
     - inverter
     - 2833.9, 1946.7
     - 235.7
     - patch nets only
     - 0x00C
   * - ``select_gate``
     - ``spare_g000_nand2_1_1``
     - NAND2
     - 2853.1, 1939.1
     - 222.8
     - 222.8
     - not 0x00C
   * - ``upper_gate``
     - ``spare_g000_nor2_1_0``
     - NOR2
     - 2870.9, 1950.5
     - 226.7
     - 302.6
     - address bits 11:8 and 1:0 zero
   * - ``read_mux``
     - ``spare_g076_mux2_1_0``
     - MUX2
     - 2402.9, 1625.4
     - 101.2
     - 105.0
     - read data bit 0
   * - ``alpha_gate``
     - ``spare_g058_nor2_1_2``
     - NOR2
     - 2874.7, 1651.9
     - 74.8
     - 629.2
     - alpha and not ``BLANK``

By type, one scan flop, two MUX2, two NAND2, two NOR2 and one inverter are
used. The flop's clock is the ungated register leaf
``clknet_leaf_291_core_clk`` 22.8 um away, its reset the core reset net
``net15725`` 9.7 um away and its scan enable ``net7853`` 5.8 um away. It is
spliced into chain 14 before ``u_apb.core_address_q[0]``, 22.3 um away. The
write cone sits in g000 by the core half's copies, the read mux 101 um from
the read register and the alpha gate by the output register. The NAND2 that
feeds the alpha gate stands 629 um away, as it did from 1.4's inverter.

The 28 changed nets (8 new, 14 of 1.4's that gain or lose a pin, 6 tie nets
of the used spares) hold 5,540 um of wire, against 2,815 um on the same
nets in 1.4. The longest are ``blank_q`` (901 um, to the read mux and the
alpha gate), ``net36113`` (793 um) and ``blank_select_n`` (785 um, to the
read mux). The masks that change are Via1 to Via4 and Metal2 to Metal5
(``make blank-mask-diff``: shapes differ on those eight layers and on no
other).

Against release 1.4
-------------------

The following table compares release 1.5 with release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (r17)
     - Release 1.5 (r19)
   * - Setup WNS, func, slow
     - +0.302 ns
     - +0.302 ns (1.4's path)
   * - Worst setup through the changed nets
     - +1.501 ns on the read data path
     - +0.636 ns on the same path, through the read mux
   * - Hold WNS, fast
     - +0.0497 ns
     - +0.0497 ns
   * - Shift, slow: recovery of the core reset pin
     - +2.998 ns
     - +2.998 ns
   * - Power, typical corner, workload
     - 70.96 mW
     - 70.97 mW
   * - Leakage, typical corner
     - 36.1 uW
     - 36.1 uW
   * - Static IR drop, VDD
     - 0.074% (0.88 mV)
     - 0.074% (0.88 mV)
   * - Cells placed, added, moved, removed, resized
     - 119,377
     - 119,377; 0, 0, 0, 0
   * - Fill cells
     - 1.4's
     - unchanged (base layers frozen)
   * - Nets rerouted
     - \-
     - 28 (sign-off frozen: 28)
   * - Wire on the changed nets
     - 2,815 um
     - 5,540 um
   * - Global route afresh around the change (both read from their final
       DEF)
     - 132 tracks over on 112 edges
     - 133 tracks over on 116 edges
   * - Router markers, DRC markers
     - 0, 0
     - 0, 0
   * - Spares free, used, shut in
     - 2,825 (177 of them shut in)
     - 2,640, 8, 177

The figures come from run r19, which ran ``make blank-signoff-record``,
``signoff run signoff/darling_oxi_blank.toml --release`` and ``make
blank-views`` in a clean checkout. Every check of the sign-off command and
every own check of the layout passed, and nothing is pending, so there is
no ``signoff/pending`` file. The read-back of the hand-off SDC found the
setup of one output path at the fast corner 0.617 ps from sign-off's, over
its 0.5 ps bar, and stays a listed miss (Limitations of this release).

Build and checks
----------------

The hand-off is rebuilt with ``make blank-signoff`` and then ``make
blank-views``. ``make blank-signoff`` builds the grade's layout, the spare
layout and the change on it, runs the whole sign-off of
``darling_oxi_blank`` and then the own checks of the changed layout
(``make blank-own-checks``):

- the flow's own checks with the used spare flop on its chain and among
  the clock sinks
- the floorplan and scan check with the chains traced on the final DEF and
  required to be 1.4's grown by the used flop
- the spare check with the used and shut-in spares
- the clock check by sink group and the TopMetal2 spacing check
- equivalence with the patched RTL
- the mask change list.

``make blank-views`` writes and reads back the hand-off views with the mask
change list (``darling_oxi_mask_changes.rpt``) and the updated spare map
(``darling_oxi_spare_map.tsv``, whose last column marks each spare free,
used or shut) to ``build/blank/views``. The integration notes (Revision
1.5) say what differs from 1.4 at the boundary and in the register map.
``make blank-timing`` gives the slack through every changed net against
1.4, ``make blank-congestion`` the fresh global route of both layouts, and
``make blank-picture`` the picture of this section. ``make blank-bench``
runs the sign-off command's bench, coverage and mutant checks on the
patched sources, and ``make blank-bench-long`` their full-field runs.

For release 1.5, CI adds the bench at 8.0 ns on the patched sources, the
metal-only stage on 1.4's routed database, its layout, spare, chain and
equivalence checks, the mask change list and its self test, which moves
one cell by a site and must fail on active, poly and contact (``make
blank-ci``). With it, CI passed in a clean clone with an empty HOME in 22
minutes 34 seconds at commit d004276, beside the record run of r19,
writing 15 GB, and in 19 minutes 60 seconds at commit 6baf839 on an idle
machine (the commits after it change documents only). Each rebuilt the
final DEFs of 1.0 to 1.4 byte for byte those of runs r08, r10, r12, r15
and r17, and 1.5's that of r19. All six layouts fit CI's 30 minutes, so CI
builds every one. ``make signoff`` alone rebuilds release 1.0's layout
only. Each later release has its own sign-off target, which builds the
layouts it stands on (``make blank-signoff`` builds 1.3, 1.4 and 1.5).

Limitations
-----------

The following limits of release 1.5 are known. Release 1.5 changes 1.4's
layout in the metal layers only, and the limits of release 1.4 (Release
1.4, Limitations) and of every release are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Limit
   * - Spares after 1.5
     - the plan's 200 um reach held with 0.1 um to spare, so any used flop
       breaks it: with g000's flop used, 68 registers lie beyond 200 um of a
       group with a free spare of every type (251.6 um at most), and with
       the shut-in spares also left out 3,635 (517.9 um). The spare check
       reports reach on a changed layout instead of judging it
   * - Metal-only change of 1.5, tapped nets
     - the 14 nets of 1.4 that gain or lose a pin are routed whole again,
       not extended: the flop's clock leaf's sink slew rises from 104 to 145
       ps at the slow corner and 1.4's paths through the tapped nets lose up
       to 0.87 ns, all with slack left; the inverter that drove the alpha
       bits in 1.4 still loads ``net36113`` with its output on nothing
       (design review B4)
   * - Metal-only change of 1.5, databases
     - the stage's database is read from the spliced DEF, and the flow's
       router routes it afresh differently from a database that was never
       written to DEF: 1.4's own database gives 164 tracks over, its DEF
       read back 859, so 1.5 is compared with 1.4's DEF read back (design
       review B5); sign-off reads the DEF
   * - Bench of 1.5
     - the landing edge of a ``CTRL`` write rests on the generator's model
       of the APB crossing, which ``+test=skew`` confirms with ``THRESHOLD``
       writes around the Motion count's T - 2 edge, so a design that moved
       both by the same amount in opposite directions would pass. A
       ``BLANK`` one edge early at a field start shows only in the mid-line
       cases, and a ``CTRL`` write in flight during ``presetn`` is covered
       by the ``CAL`` case of ``+test=apb``, not for ``CTRL`` itself
   * - Hand-off SDC of 1.5
     - the read-back misses its 0.5 ps bar once: in mode func at the fast
       corner, the ``scan_out[8]`` output path's setup reads 0.617 ps below
       sign-off's. Sign-off times each corner alone and takes the register
       nearest that corner's mean arrival as the budgets' reference, while
       the hand-off SDC names one reference pin for both corners, and the
       register nearest the mean at both lies 0.617 ps from the fast
       corner's mean (1.4: 0.417 ps). Every other figure is within 0.001 ps
       (run r19)

Release 1.4
===========

Release 1.4 is signed off. Run r17 built it from a clean checkout of
commit 9c15500 with an empty build folder. It is release 1.3's routed
layout with 113 groups of spare cells in the free sites where only fill
stood. Every cell of 1.3 keeps its place, the clock tree keeps 1.3's cells,
places and sinks, and the function, constraints, limits and testbench are
those of 1.3. The run built release 1.3's layout (its final DEF byte for
byte that of run r15), added the spares and routed their tie nets, and gave
SIGNOFF PASS on the configuration ``darling_oxi_spare`` with ``--record``
and again with ``--release``. The project's own checks passed on the spare
layout: the spare check, scan shift through every chain with the spare
flops off the chains, four-state reset, layout, the clock check by sink
group, TopMetal2 spacing and equivalence of the final netlist with the RTL.
Its hand-off views and spare map were built and read back. Releases 1.0 to
1.3 stay as they were built. Their final DEFs, rebuilt in CI's clean
clones, are byte for byte those of runs r08, r10, r12 and r15.

Status
------

The following table gives each target of the specification against the
measured result of release 1.4. Sign-off figures are from the whole
sign-off run r17 of the configuration ``darling_oxi_spare`` (commit
9c15500), and the layout figures from the project's reports of the same
layout. Sections Release 1.3 to Release 1.0 give the figures of releases
1.3, 1.2, 1.1 and 1.0.

.. list-table::
   :header-rows: 1
   :widths: 18 24 38 20

   * - Target
     - Specification
     - Measured
     - Source
   * - Main clock
     - 125 MHz (8.0 ns), setup at the slow corner, 5% OCV, 270 ps
     - setup WNS +0.302 ns (func); in shift +2.998 ns on the core reset
       pin's recovery check, +7.293 ns on data paths
     - sign-off, run r17
   * - Hold
     - slow and fast corners, 50 ps
     - +0.050 ns at the fast corner, +0.246 ns at the slow corner
     - sign-off, run r17
   * - APB clock, scan shift
     - ``pclk`` 50 MHz, shift 50 MHz
     - met in both modes at every corner
     - sign-off, run r17
   * - Port budgets
     - in ns, as specified
     - 1.3's constraints; crossings bounded by one 8.0 ns period
     - sign-off sdc and constrained checks, run r17
   * - Overlay latency
     - exactly 39,504 cycles
     - 39,504 on every beat of the workload run at 8.0 ns
     - sign-off bench, run r17
   * - Overlay throughput
     - 960 beats in every line
     - 960
     - sign-off bench, run r17
   * - Function
     - release 1.1's, cycle for cycle
     - release 1.1's sources; final netlist proved equal to them, spares
       included
     - sign-off equiv and rtl, equivalence check, run r17
   * - Spare cells
     - groups within 200 um of every register, at most 2% of the cell area
     - 113 complete groups; largest register distance 199.9 um, 95th
       percentile 175.5 um; 33,214 um2, 1.56%
     - spare check, run r17
   * - Metal-only base
     - release 1.3's cells in place, its clock tree, ports, pins and outline
     - 0 cells of 1.3 moved, removed or resized; 2,825 cells added, 1,375
       nets rerouted
     - sign-off frozen against 1.3's final DEF, run r17
   * - Die
     - 3:2, at most 6,300,000 um2, release 1.2's outline
     - 3,072 x 2,048 um, 6,291,456 um2
     - sign-off goals, run r17
   * - Pins
     - release 1.2's edges and order
     - 1.3's pins, unchanged
     - sign-off frozen (pins and pin order), run r17
   * - Size
     - about 100,000 cells
     - 99,008 cells synthesized, 119,377 placed with the spares
     - sign-off, run r17
   * - Clock plan
     - the grade plan's windows by sink group, SRAM lead, lane offset
     - every group in its window at the slow, typical and fast corners, as
       in 1.3; spare flops off the tree
     - clock check, run r17, sign-off parasitics without OCV
   * - Clock-tree slew
     - register clock pins at most 150 ps at the typical corner
     - 136 ps
     - sign-off clocks, clock check, run r17
   * - Static IR drop
     - 3% per rail
     - 0.07% (0.88 mV), fed at every TopMetal1 strap pin
     - sign-off, run r17
   * - Power
     - planned for 150 mW
     - 70.96 mW at 125 MHz, typical corner, workload run, of which 36.1 uW
       leakage
     - sign-off, run r17
   * - DRC, LVS
     - clean, no waiver
     - 0 DRC markers (density not checked), LVS clean
     - sign-off, run r17
   * - Placement, grid, macros, routing, antenna
     - clean
     - passed, 0 router violations
     - sign-off, run r17
   * - Layers
     - signals Metal1 to Metal5, TopMetal2 free
     - nothing on TopMetal2
     - TopMetal2 check, views read back, run r17
   * - Coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20
     - 98.5% lines, 97.7% branches; 29 of 30 and 19 of 20 caught
     - sign-off, run r17
   * - Scan
     - 16 chains, no clock mixed
     - 1.3's chains: 15 on core_clk (1,250 to 1,262 flops), 1 on pclk (78),
       every chain shifts; 113 spare flops on no chain
     - scan check, floorplan and scan check, run r17

The design is flat, so the sign-off command's timing of the top is the flat
timing. The static IR drop is the macro's own. It is fed at every TopMetal1
strap pin, where the chip's TopMetal2 grid joins it, so the chip's own drop
comes on top.

Spare stage
-----------

Release 1.4 is built from commit 9c15500. The commits after it add the
hook-up nets of each spare flop to the spare map, the list of used spares
to the floorplan check and the read-back of the spare map, after the design
review, and documents and records. The layout scripts are unchanged, and
the same clone at commit e4c3812 rebuilt the same final DEF and passed the
own checks and the views again (record r17).

Release 1.4 adds spare cells to release 1.3's routed and repaired database
as a scripted stage (``flow/spare/spare.tcl``), planned in the Darling-OXI
spare-cell plan. The planner (``scripts/spare_plan.py``) reads 1.3's final
DEF and finds the runs of fill cells that can hold each cell of a group. It
places one group by each unit whose logic changes most often (the APB
register file, the threshold and alpha logic, the output stage, the ratio
and calibration units in the north-east gap, the search control and the
ingress), then a group for each strip of registers with few long free runs,
then groups until every register lies within 200 um of a complete group.
The stage takes out the fill cells where the spares stand, puts each spare
on its site, ties every spare input to a tie-low cell of its group, fills
the gaps that are left and routes the tie nets. The spares are then held
from resizing and removal. The plan was reviewed on trial t2, whose final
DEF the release layout equals, and its findings and their fixes are in the
design review (Revision 1.4 review). The plan and stage trials are in
record r16.

The figures come from run r17, which ran ``make spare-signoff-record``,
``signoff run signoff/darling_oxi_spare.toml --release`` and ``make
spare-views`` in a clean checkout. Every check passed and nothing is
pending, so there is no ``signoff/pending`` file.

Spare group
-----------

The following table gives one spare group. Every group holds exactly this
mix, and the design's own fixes use the same drive strengths.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Cell
     - Per group
     - In all
     - Fix it serves
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 113
     - new register bit: scan flop with reset
   * - ``sg13g2_mux2_1``
     - 2
     - 226
     - enable of a new register bit, or a select
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3 each
     - 339 each
     - gate in a cone
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - 226 each
     - AND-OR-invert and OR-AND-invert
   * - ``sg13g2_xor2_1``
     - 2
     - 226
     - comparator or parity bit
   * - ``sg13g2_inv_1``
     - 2
     - 226
     - inversion
   * - ``sg13g2_buf_4``
     - 1
     - 113
     - buffer for a long new net
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - 113
     - hold fix on a new short path
   * - ``sg13g2_tielo``
     - 6
     - 678
     - tie-off, at most eight inputs each

The spares take 33,214 um2, 1.56% of the cell area. Every register lies
within 199.9 um of a complete group (95th percentile 175.5 um, median
114.5 um). 77 groups stand in the centre, 14 in the north-east gap, 8 and 7
in the channels of the west and east pairs, 6 in the south-west and one
outside the named regions.

Against release 1.3
-------------------

The following table compares release 1.4 with release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.3 (r15)
     - Release 1.4 (r17)
   * - Setup WNS, func, slow
     - +0.296 ns
     - +0.302 ns
   * - Shift, slow: recovery, data setup
     - +2.998 ns, +7.294 ns
     - +2.998 ns, +7.293 ns
   * - Hold WNS, fast
     - +0.0497 ns
     - +0.0497 ns
   * - Hold WNS, slow
     - +0.244 ns
     - +0.246 ns
   * - Power, typical corner, workload
     - 70.95 mW
     - 70.96 mW
   * - Leakage, typical corner
     - 35.7 uW
     - 36.1 uW
   * - Static IR drop, VDD
     - 0.074% (0.88 mV)
     - 0.074% (0.88 mV)
   * - Cells placed, cell area
     - 116,552, 2,129,108 um2
     - 119,377, 2,162,322 um2
   * - Routed wire
     - 7,100,211 um
     - 7,127,620 um
   * - Final rows filled, core
     - 78.1%
     - 79.4%
   * - Centre, north-east gap, south-west
     - 81.7%, 82.4%, 79.9%
     - 82.8%, 83.9%, 85.2%
   * - Global route over adjusted capacity, in the flow
     - 149 tracks at the first route, 259 after repair
     - \- (only the tie nets were routed)
   * - Global route afresh of the final placement, wires removed
     - 496 tracks on 405 edges (north-east gap 94, east channel 372, centre
       12)
     - 164 tracks on 154 edges (north-east gap 115, east channel 15, centre
       12)
   * - Router markers, DRC markers
     - 0, 0
     - 0, 0
   * - Cells of 1.3 moved, removed, resized
     - \-
     - 0, 0, 0
   * - Cells added, nets rerouted
     - \-
     - 2,825, 1,375 (678 tie nets)
   * - Clock tree, ports, pins, pin order, outline
     - \-
     - unchanged

Release 1.3's leakage and its shift-mode data setup are not in record r15.
They come from sign-off's power and slack checks run again on 1.3's final
layout (record r17), which gave 1.3's other figures unchanged.

Build and checks
----------------

The hand-off is rebuilt with ``make spare-signoff`` and then ``make
spare-views``. ``make spare-signoff`` builds the grade's layout and the
spare layout on it, runs the whole sign-off of ``darling_oxi_spare`` and
then the own checks of the spare layout (``make spare-own-checks``):

- the flow's own checks with the spare flops left out of the scan and clock
  reports
- the spare check
- the floorplan and scan check of the final DEF
- the clock check by sink group and the TopMetal2 spacing check
- equivalence.

``make spare-views`` writes and reads back the hand-off views with the
spare map (``darling_oxi_spare_map.tsv``: each spare's instance, type,
group, place and orientation) to ``build/spare/views``. The integration
notes (Revision 1.4) say what differs from 1.3 at the boundary. ``make
spare-picture`` draws the layout picture with the groups ringed. ``make
spare-plan`` alone writes the plan of the groups from 1.3's final DEF, and
``make spare-congestion`` routes 1.3's and 1.4's final placements globally
afresh for their overflow figures. ``make spare-check-selftest`` runs the
spare check on four bad copies of the final DEF (a floating spare input, a
register 341 um from every group, a loaded spare output and a spare on a
clock net) and on the unchanged one.

For release 1.4, CI adds the spare stage on the grade's routed database,
the layout check and the spare check of the spare layout with the spare
check's self test, and the floorplan and scan check of its final DEF
(``make spare-ci``). With it, CI passed in a clean clone with an empty HOME
in 28 minutes 8 seconds at commit 0509f11 beside the record run of r17,
and in 22 minutes 24 seconds at commit bde95ad on an idle machine. Each
rebuilt the final DEFs of 1.0 to 1.3 byte for byte and the spare layout's
that of r17.

Limitations
-----------

The following limits of release 1.4 are known. The limits of every
release are given in section Limitations of every release.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Limit
   * - Spares of 1.4, reach
     - the farthest register lies 199.9 um from a complete group, 0.1 um
       inside the 200 um bar; it and the others near the bar are the
       read-data flops in the strips beside the line store and green band
       SRAM 1, where the few free runs that hold a flop lie 170 to 200 um
       away
   * - Spares of 1.4, groups
     - a group is 25 cells, one flop among them, so a change with more than
       one new register bit or a dozen gates draws on the next groups.
       Groups for the scarce strips spread up to 245 um between their cells
       (median of all groups 72.5 um), so some of a patch's wires are long
   * - Spares of 1.4, clock and reset of a used flop
     - a used spare flop needs an ungated register leaf of ``core_clk`` with
       room, and of the 3,207 leaves 2,971 lie below a clock gate and only
       66 ungated ones have room: 39 of the 113 spare flops have one within
       100 um, the median lies 159 um away and the farthest 757 um. A flop
       beyond reach takes a group nearer such a leaf, or a longer clock wire
       within the clock check's 150 ps sink slew and the leaf's hold (design
       review S1, S2). Core reset nets with room lie 238 um away at the
       median, and ``pclk`` and APB reset nets only at the north edge; the
       spare map lists them for each flop
   * - Spares of 1.4, the metal-only change
     - the stage that maps a patch onto the spares and routes only the
       changed nets, holding every other wire, was planned in 1.4 and is
       built and used in 1.5
   * - Spares of 1.4, shut-in outputs
     - a spare's output drives nothing in 1.4, so the router ran Metal2 over
       177 of the 2,825 spare outputs (22 of the 113 flops), which a
       metal-only change cannot reach without moving 1.4's wiring. 1.4's
       reach counts them: with them left out, 69 groups hold an open spare
       of every type and 3,447 registers lie beyond 200 um of such a group,
       the farthest 517.9 um. The test that finds them is geometric and was
       tried against the router only on the two outputs that stopped trials
       b1 and b2 of record r18 (design review B2)
   * - Spares of 1.4, routing
     - the router moved 697 neighbouring nets while it routed the 678 tie
       nets (sign-off frozen: 1,375 nets rerouted), so 1.4's wiring differs
       from 1.3's beyond the tie nets; setup gained 6 ps and hold moved by
       under 1 ps
   * - Global routing of 1.4
     - the flow's router, routing both final placements globally afresh,
       found the north-east gap 21 tracks higher with the spares (94 to 115)
       and the whole die lower (496 to 164 tracks, most of the fall in the
       east channel, which shows how far one such route moves with a small
       change); every edge keeps free tracks and detailed routing ends
       without a marker (design review S5 and G7)
   * - Density of 1.4
     - the spares fill the final rows further: centre 82.8%, north-east gap
       83.9%, south-west 85.2% (1.3: 81.7%, 82.4%, 79.9%), over the 82%
       placed-region bar (design review, G8). The floorplan check reports
       final densities without judging them

Release 1.3
===========

Release 1.3, the 125 MHz speed grade, is built from commit 0a5bbbd. The
commits after it add only the make target of the timing study of the
grade's own layout, a fourth job in CI, a comment and a message of the
TopMetal2 check (whose self test passed again), documents and run records.

Layout
------

Release 1.3 lays out release 1.1's RTL at ``core_clk`` 8.0 ns in release
1.2's outline, with the flow of 1.0 and the settings of
``flow/grade_125``, planned in the Darling-OXI 125 MHz speed grade plan.
Its functional constraints are committed in ``constraints/grade_125/``.
They are the released ones with the period at 8.0 ns and the crossing
bound at one 8.0 ns period, each exception with its reason, and ``make
grade-sdc`` shows that nothing else differs. Shift mode keeps the released
constraints. Against 1.2's flow the grade:

- synthesizes at 8.0 ns
- holds each SRAM's read-data flops at its pins during placement
- gathers the calibration table into the north-east gap
- clocks each SRAM from a buffer of its own at least 0.6 ns ahead of its
  read flops, and the lanes' first stage one buffer later
- repairs setup on sign-off's parasitics in the routed ECO before hold.

The plan was reviewed before the release layout, and its findings are in
the design review (Revision 1.3 review). The trials that set the flow are
in record r14.

Status
------

The figures come from run r15, which ran ``make grade-signoff-record``,
``signoff run signoff/darling_oxi_125.toml --release`` and ``make
grade-views`` in a clean checkout. Every check passed and nothing is
pending, so there is no ``signoff/pending`` file. Its main figures (run
r15) are setup +0.296 ns (func) and +2.998 ns (shift) at the slow corner,
hold +0.050 ns at the fast corner and +0.244 ns at the slow corner,
70.9 mW at 125 MHz (12.2 mW clock, 11.6 mW SRAMs), static IR drop 0.07%,
register clock slew 136 ps at the typical corner, the longest
window-to-lane network 2,028 um at +0.902 ns, 98.5% line and 97.7% branch
coverage, and 29 of 30 and 19 of 20 mutants caught.

The following table gives the main figures of the grade against the study
of release 1.2's layout at 8.0 ns (run r13) and release 1.2 itself.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Figure
     - 1.2 at 8.0 ns (r13)
     - Release 1.3 (r15)
     - Release 1.2 at 9.009 ns (r12)
   * - Setup WNS, func, slow
     - -0.266 ns
     - +0.296 ns
     - +0.743 ns
   * - Failing endpoints
     - 499
     - 0
     - 0
   * - Worst SRAM read
     - NB0, -0.237 ns
     - line store, +0.296 ns
     - NB2, +0.742 ns
   * - Window-to-lane network
     - -0.266 ns
     - +0.369 ns
     - +0.742 ns
   * - SAD trees and minimum select
     - -0.203 ns
     - +0.342 ns
     - \-
   * - Hold, fast corner
     - +0.046 ns
     - +0.050 ns
     - +0.046 ns
   * - Register latency spread, slow
     - 0.220 ns
     - 0.272 ns (moved groups apart)
     - 0.220 ns
   * - Global route over adjusted capacity, first route
     - 77 tracks
     - 149 tracks
     - 77 tracks
   * - Final rows filled (centre, north-east)
     - 78.1% (82.7%, 84.1%)
     - 78.1% (81.7%, 82.4%)
     - 78.1% (82.7%, 84.1%)
   * - Hold buffers
     - 890
     - 991
     - 890
   * - Power, typical corner
     - \-
     - 70.9 mW (125 MHz)
     - 62.5 mW (111 MHz)

Build and checks
----------------

The hand-off is rebuilt with ``make grade-signoff`` and then ``make
grade-views``, which writes the views to ``build/grade_125/layout/views``.
The integration notes (Revision 1.3) say what differs from 1.2 at the
boundary. ``make grade-signoff`` builds the grade's layout and release
1.2's (for the pin order that sign-off compares), runs the whole sign-off
of ``darling_oxi_125`` and then the grade's own checks (``make
grade-own-checks``):

- the flow's own checks
- the floorplan and scan check
- the clock check by sink group with the clock-tree slew at three corners
  in both modes
- the TopMetal2 spacing check
- equivalence.

``make grade-views`` writes and reads back its hand-off views, and ``make
grade-picture`` its layout picture. ``make grade-timing-1.3`` sorts the
grade's final timing by path class.

CI runs every run at the 125 MHz grade's 8.0 ns on the sources of
releases 1.0 and 1.1 (``make grade-ci``), with the sign-off command's bench
checks on the grade's description but not its coverage and mutants, which
run r13 ran, and makes both case sets again against the committed ones
(``make cases-check``). For release 1.3, CI builds the grade's layout through
detailed routing with the early sign-off checks of its placed design, its
floorplan and scan check, its layout check and the equivalence of its
synthesized and final netlists with the RTL (``make grade-layout-ci``), and
checks the grade's constraints against the released ones (``make
grade-sdc``).

The following table gives the CI runs with the grade added. CI passed in
each, in a clean clone with an empty HOME, and each rebuilt the final DEFs
of 1.0, 1.1 and 1.2 byte for byte those of runs r08, r10 and r12, and the
grade's that of r15 (run r15). ``.ci/run`` now runs four make jobs, so
that the grade's layout builds beside the compact one.

.. list-table::
   :header-rows: 1
   :widths: 15 15 40 30

   * - Commit
     - Make jobs
     - Machine
     - Time
   * - 106d6bf
     - 3
     - beside the record run of r15
     - 28 minutes 45 seconds
   * - 9d05c16
     - 3
     - idle
     - 27 minutes 44 seconds
   * - b448c62
     - 4
     - idle
     - 23 minutes 25 seconds
   * - 36d8c1a
     - 4
     - idle
     - 22 minutes 25 seconds

A full ``make test`` wrote about 10.4 GB into ``build/`` at commit
b7b8d98, before the grade's layout joined it, and about 13 GB at commit
b448c62. ``.ci/run`` prints the free space before it starts and warns below
16 GB. CI of commit cd03552 stopped after 17 minutes with "No space left on
device" while writing the ECO's routed database, with 8 GB free on a disk
that build folders of earlier runs had taken. With them removed, the clean
clone of b7b8d98 passed (run r13).

Limitations
-----------

The following limits of release 1.3 are known. The limits of every
release are given in section Limitations of every release.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Limit
   * - 125 MHz grade, bench
     - at 8.0 ns the relative phase of ``core_clk`` and ``pclk`` repeats
       every 40 ns, so the bench meets fewer phases of the APB crossing than
       at 9.009 ns (run r13)
   * - Global routing of 1.3
     - 149 tracks over the adjusted capacity at the first global route and
       259 after the routing stage's repairs (1.2: 77 and 90): 97 at the
       passage between G2 and the east pair, 99 in the north-east gap, where
       the calibration table now sits whole, and 42 in the east channel,
       where the read-data flops of R0 and R2 now sit. Every edge keeps free
       tracks, and detailed routing ends without a marker (design review,
       G7; three placements of the gap's units were tried, record r14)
   * - Density of 1.3
     - the final north-east gap is 82.4% full and the centre 81.7% (placed:
       78.3% and 79.2%), over the 82% placed-region bar in the gap (design
       review, G8 and C1)
   * - Clock plan of 1.3
     - the offsets are measured and held by the project's clock check on
       sign-off's parasitics without OCV. The SRAM clocks aim at placement
       estimates, which read the SRAMs' own buffers up to 0.2 ns early; the
       release layout keeps 0.028 ns inside the SRAM window and 0.024 ns
       inside the lanes'. The register spread is 0.272 ns at the slow
       corner, inside the plan's 0.30 ns but over the 0.25 ns of releases
       1.0 to 1.2 (1.2: 0.220 ns), and the flow's own clock report, which
       puts the moved lanes and read flops among the registers, reads 0.332
       ns
   * - Hold margin of 1.3
     - 50 ps at the fast corner, on a scan path between two window
       registers; the paths into the lanes' first stage keep +0.100 ns of
       hold

Testbench and released layouts at 8.0 ns (run r13)
==================================================

Run r13 made the testbench run at either period and timed the released
layouts at 8.0 ns, before the grade was laid out. The testbench's case sets
are made for one core period, because the APB programme is timed in
``pclk`` cycles. ``tests/cases`` is made at 9.009 ns and
``tests/cases_8ns`` at 8.0 ns, each stating its period, which the testbench
checks against ``+period_ns`` (specification, Case sets and the core
period). ``make bench-grade`` runs every run of 1.0's sources at 8.0 ns,
``make grade-bench-long`` 1.1's full-field runs, and ``make grade-bench``
the sign-off command's bench checks on the grade's design description,
which is 1.1's with ``core_clk`` at 8.0 ns
(``signoff/darling_oxi_125.toml``). Every run passed, with 98.5% line and
97.7% branch coverage and 29 of 30 and 19 of 20 mutants caught (run r13).

``make grade-timing`` times the final layouts of 1.1 and 1.2 at 8.0 ns with
sign-off's parasitics and the grade's functional constraints, and sorts the
endpoints by path class. Run r13 used the released constraints with the
period alone changed, whose crossing bound stayed at 9.0 ns, and ``make
grade-timing-1.3`` runs the same study on the grade's own layout. The
following table gives the main figures of run r13, whose record gives each
class, the worst SRAM read in parts and what would close each miss.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure at 8.0 ns
     - Release 1.1 (r10 layout)
     - Release 1.2 (r12 layout)
   * - Setup WNS, TNS at the slow corner
     - -0.394 ns, -36.9 ns
     - -0.266 ns, -40.9 ns
   * - Failing endpoints
     - 465
     - 499
   * - Worst class
     - window-to-lane network, -0.394 ns
     - window-to-lane network, -0.266 ns
   * - Worst SRAM read
     - G3, -0.233 ns
     - NB0, -0.237 ns
   * - Hold at the fast corner
     - +0.037 ns, as released
     - +0.046 ns, as released

Every miss ends in a lane's first stage, an SRAM's capture flop, the
calibration table or, in 1.1, the APB read register. Run r13 named clock
offsets at the SRAMs and at the lanes' first stage and 1.2's outline for
the grade, and release 1.3 builds them (section Release 1.3).

Release 1.2
===========

Release 1.2 is signed off. Run r12 built it from a clean checkout of
commit 7df558c with an empty build folder. It is a new layout of release
1.1's RTL, unchanged in function, in a die of 3,072 x 2,048 um (6.29 mm2,
under the 6.3 mm2 of its limits) against 3,222 x 2,148 um (6.92 mm2) for
1.0 and 1.1. The run rebuilt releases 1.0 and 1.1, whose final DEFs are
byte for byte those of runs r08 and r10, laid out the compact outline from
synthesis to GDS, and gave SIGNOFF PASS on its configuration
``darling_oxi_compact`` with ``--record`` and again with ``--release``. The
project's own checks (floorplan and scan targets, scan shift through every
chain, four-state reset, layout, clock tree and outline targets) passed on
the compact layout, and its hand-off views were built and read back.
Releases 1.0 and 1.1 stay as they were built and can be rebuilt alone.

Status
------

The following table gives each target of the specification against the
measured result of release 1.2, from the whole sign-off run r12 of the
configuration ``darling_oxi_compact`` (commit 7df558c) and the project's
reports of the same layout.

.. list-table::
   :header-rows: 1
   :widths: 18 24 38 20

   * - Target
     - Specification
     - Measured
     - Source
   * - Main clock
     - 111 MHz (9.009 ns), setup at the slow corner, 5% OCV, 270 ps
     - setup WNS +0.743 ns (func), +2.999 ns (shift)
     - sign-off, run r12
   * - Hold
     - slow and fast corners, 50 ps
     - +0.046 ns at the fast corner, +0.190 ns at the slow corner
     - sign-off, run r12
   * - Overlay latency
     - exactly 39,504 cycles
     - 39,504 on every beat of the workload run
     - sign-off bench, run r12
   * - Overlay throughput
     - 960 beats in every line
     - 960
     - sign-off bench, run r12
   * - Function
     - release 1.1's, cycle for cycle
     - release 1.1's sources; final netlist proved equal to them
     - sign-off equiv and rtl, run r12; equivalence check, CI at commit
       7df558c
   * - Die
     - 3:2, at most 6,300,000 um2
     - 3,072 x 2,048 um, 6,291,456 um2
     - sign-off goals, run r12
   * - Starting utilization
     - from 1.1's 99,876 cells in the compact outline
     - 68.3% of the core less the SRAMs, held by the target report from 68.0
       to 68.6%
     - floorplan stage, run r12
   * - Pins
     - 1.1's edges and order
     - all 190 on their 1.1 edge in 1.1's order; east pins at 1.1's
       positions
     - sign-off frozen (pin order against 1.1's final DEF) and floorplan
       check, run r12
   * - Size
     - about 100,000 cells
     - 99,876 cells synthesized, 116,836 placed
     - sign-off, run r12
   * - Clock tree
     - register spread within 0.25 ns
     - 0.220 ns slow, 0.169 ns fast
     - clock tree reports, run r12, sign-off parasitics without OCV
   * - Window-to-lane network
     - routed, timed at the slow corner
     - longest routed network 1,867 um at +1.278 ns, least slack +0.742 ns
     - final window report, run r12
   * - Static IR drop
     - 3% per rail
     - 0.06% (0.74 mV), fed at every TopMetal1 strap pin
     - sign-off, run r12
   * - Power
     - planned for 150 mW
     - 62.5 mW at the typical corner, workload run
     - sign-off, run r12
   * - DRC, LVS
     - clean, no waiver
     - 0 DRC markers (density not checked), LVS clean
     - sign-off, run r12
   * - Placement, grid, macros, routing, antenna
     - clean
     - passed, 0 router violations
     - sign-off, run r12
   * - Layers
     - signals Metal1 to Metal5, TopMetal2 free
     - nothing on TopMetal2
     - views read back, run r12
   * - Coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20
     - 98.5% lines, 97.7% branches; 29 of 30 and 19 of 20 caught, survivors
       listed in the specification
     - sign-off, run r12
   * - Scan
     - 16 chains, no clock mixed
     - 15 on core_clk (1,250 to 1,262 flops), 1 on pclk (78), every chain
       shifts
     - scan check, run r12

Layout
------

Release 1.2 is built from commit 7df558c, and the commits after it change
only documents, run records, the recorded figures and one comment in
``flow/compact/settings.tcl``. It lays out release 1.1's RTL in the compact
outline planned in the Darling-OXI revision 1.2 compact outline, with the
flow of 1.0 and the settings of ``flow/compact``:

- G2 moved from the south strip to the north strip beside G0
- SRAM halos of 10 um in place of 20 um
- the pins placed in 1.1's edge and order from a table of 1.1's final DEF
  (``flow/compact/pins_1_1.tsv``, written by ``make compact-pin-table``).

The plan was reviewed before the release layout, and its findings are in
the design review (Revision 1.2 review). The trials that sized it are in
record r11. Its figures come from run r12, which ran ``make
compact-signoff-record``, ``signoff run signoff/darling_oxi_compact.toml
--release`` and ``make compact-views`` in a clean checkout. Every check
passed and nothing is pending, so there is no ``signoff/pending`` file. The
review's findings that stay open (density over the placed-region bar,
global routing over the adjusted capacity, read-data flops away from the
SRAM pins) are listed under Limitations of this release.

The following table gives the main figures against release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r10)
     - Release 1.2 (r12)
   * - Die area
     - 6,920,856 um2
     - 6,291,456 um2
   * - Utilization less SRAMs at floorplan
     - 56.3%
     - 68.3%
   * - Rows filled, final (centre)
     - 66.9% (68.8%)
     - 78.1% (82.7%)
   * - Global route over adjusted capacity
     - 8 tracks (1.0, r08)
     - 77 tracks, 57 in the north-east gap
   * - Setup, hold by sign-off
     - +0.615 ns, +0.037 ns
     - +0.743 ns, +0.046 ns
   * - Window network, longest net
     - 3,243 um at +0.849 ns
     - 1,867 um at +1.278 ns
   * - Hold buffers
     - 935
     - 890
   * - Power, IR drop
     - 62.8 mW, 0.04%
     - 62.5 mW, 0.06%

Build and checks
----------------

The hand-off is rebuilt with ``make compact-signoff`` and then ``make
compact-views``, which writes the views to ``build/compact/views``. The
integration notes give the outline, the pin positions and what changes for
the chip against 1.1. ``make compact-signoff``, ``make compact-views`` and
the other ``compact`` targets are in ``flow/compact/compact.mk``.

CI builds the compact layout through detailed routing with its early
sign-off checks, floorplan check, layout check, equivalence of its final
netlist with its RTL, and the pin table against 1.1's final DEF. The
compact configuration's bench runs in CI without coverage and mutants,
because its sources and testbench are release 1.1's, whose coverage and
mutant runs in the same CI stand for them.

Limitations
-----------

The following limits of releases 1.0 to 1.2 are known. The limits of
every release are given in section Limitations of every release.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Limit
   * - Clock tree
     - the 0.25 ns spread is met by 1 ps at the slow corner in 1.1 (3 ps in
       1.0) and by 30 ps in 1.2. The balanced tree took back skew that the
       window network had used, and setup fell from +1.038 to +0.617 ns in
       run r07. In 1.2 the spread moved from 0.269 to 0.220 ns with a small
       change of placement (record r11); the hold ECO's clock leaf step
       guards it, but has acted only on a trial layout, not on the release
   * - Hold margin
     - 37 ps at the fast corner in 1.1, 14 ps less than in 1.0, on a 1.0
       scan path whose capture leaf took two new flops (run r10); 46 ps in
       1.2
   * - Density of 1.2
     - the final rows are 78.1% full and the centre 82.7%, the north-east
       84.1% and the south-west 80.6%, over the 82% that the floorplan check
       holds placed regions to. The check passes on the placed layout (80.3%
       at most) and reports the final one (design review, C1)
   * - Global routing of 1.2
     - 77 tracks over the adjusted capacity on 66 gcell edges (1.0: 8), 57
       of them in the 88 um gap between the north strip and the east pair.
       Every edge keeps free tracks, and detailed routing ends without a
       marker (design review, C3)
   * - SRAM read-data flops
     - in 1.0, 1.1 and 1.2 the placer does not keep them at the SRAM pins,
       as the specification (Memories and access frames) plans: in 1.2 the
       line store's lie up to 437 um away, and few of the turned SRAMs' lie
       in their channels. Every read path meets setup at sign-off with at
       least 0.74 ns (design review, C4 and C5). Release 1.3 holds them at
       the pins
   * - Pins of 1.2
     - the 36 video pins lie in the 39 um gap between the line store and the
       west pair at a pitch of 0.84 um at least, and the north pins are
       scaled into 679 um; their positions are in the integration notes

Release 1.1
===========

Release 1.1 is built from commit 7640375. The commits after it change
documents, run records and recorded figures, and for revision 1.2 the flow
scripts, in ways that leave the 1.0 and 1.1 layouts as they were. Run r12
rebuilt both from commit 7df558c with final DEFs byte for byte those of
runs r08 and r10.

Release 1.1 adds the read-only ``MOTION`` register at 0x008 (interface
specification, Motion count) as an ECO on the released 1.0 layout, planned
in the Darling-OXI revision 1.1 ECO plan. The 1.0 RTL and scripts are
unchanged, and the change is the patch ``eco/motion/motion.patch``, which
make applies to a copy of the sources in ``build/eco_motion/src``. The ECO
adds 194 cells, moves none and reroutes 352 nets. The macro carries no
spare cells, so the ECO changes the base layers.

Its figures come from run r10, which ran ``make
eco-motion-signoff-record``, ``signoff run
signoff/darling_oxi_motion.toml --release`` and ``make eco-motion-views``
in a clean checkout. The own checks' last step, the clock report of the new
registers, found no 1.0 clock report in that clean build, and passed in the
same build once commit f52f18e made the 1.0 report first. Every check
passed and nothing is open, so there is no ``signoff/pending`` file. Its
main figures are setup +0.615 ns at the slow corner, hold +0.037 ns at the
fast corner, power 62.8 mW, static IR drop 0.04%, register spread 0.249 ns
at the slow corner and 0.153 ns at the fast corner, 98.5% line and 97.7%
branch coverage, and 29 of 30 and 19 of 20 mutants caught.

The hand-off is rebuilt with ``make eco-motion-signoff`` and then ``make
eco-motion-views``, which writes the views to ``build/eco_motion/views``.
These and the other ``eco-motion`` targets are in ``eco/motion/eco.mk``.
The integration notes give the register, the chains and the views of 1.1.
The limits of release 1.1 are given with those of release 1.2 (Release 1.2,
Limitations) and in section Limitations of every release.

Release 1.0
===========

Release 1.0 is built from commit e5cc032 and was signed off on run r08. Run
r12 rebuilt it from commit 7df558c with the same final DEF. It is rebuilt
with ``make signoff``, which rebuilds the 1.0 layout, runs the whole
sign-off and then the project's own checks, and then ``make views``, which
writes GDS, LEF, Liberty at the slow and fast corners, the final netlist,
SPEF of each corner and the SDC of each mode to
``build/darling_oxi/views``. ``make views-check`` reads the hand-off views
back.

A clean checkout of commit 4be3c9e, which has the same 1.0 sources and
scripts, ran ``make signoff`` again at the start of revision 1.1. It gave
SIGNOFF PASS with 30 checks passed and every own check passed, and its
final DEF is byte for byte that of run r08, as is the 1.0 DEF that run r10
built on the way to the ECO. Its main figures are setup +0.617 ns at the
slow corner, hold +0.051 ns at the fast corner, power 62.6 mW, register
spread 0.247 ns at the slow corner, 98.7% line and 97.9% branch coverage,
and 29 of 30 and 19 of 20 mutants caught. The limits of release 1.0 are
given with those of release 1.2 (Release 1.2, Limitations) and in section
Limitations of every release.

Limitations of every release
============================

The following limits of the sign-off, of the project's own checks and of
the hand-off are known. They are not tied to one release's layout, and a
row that concerns some releases only names them or the register it
concerns.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Limit
   * - Static IR drop
     - fed at every TopMetal1 strap pin, so the figure is the macro's own
       drop and the chip's grid adds to it
   * - Parasitics
     - the kit has nominal extraction rules only, and sign-off takes minimum
       and maximum RC as 0.88 and 1.12 times their capacitance
   * - Four-state reset check
     - on the final netlist, ``scan_out`` is left unchecked, because the
       last flop of a chain can be a data register without a reset. An inner
       register without a reset that loads a known value at the first clock
       edge inside the reset passes, because only the outputs are checked
   * - Flow's own extraction
     - it reads setup about 0.17 ns better than sign-off's parasitics; the
       run table gives both
   * - ``MOTION`` count
     - the count of a field with an input error other than ``SHORT_FIELD``
       is not specified beyond 0 to 8,160. The short runs never reach an
       update, so the count is checked only by the long runs, which are
       outside the sign-off bench's 40 s. The exact update edge and the
       exact edge at which a ``THRESHOLD`` write takes effect are bracketed
       by reads, not probed
   * - ECO
     - releases 1.0 to 1.3 have no spare cells, so a later change to them
       cannot be metal-only. Equivalence of the 1.1 ECO netlist is proved in
       functional mode, and its scan paths rest on the scan shift check
   * - Hand-off timing read back
     - it runs in OpenSTA, since the router's timer read 68 ps apart from
       sign-off on the same views (Darling-OXI tools)
   * - SRAM test
     - the SRAMs' BIST ports are tied off, so the chip has no test access to
       the memories
   * - Mutants
     - two survivors, one that no output can show within the input contract
       and one that needs a full field, are listed with their reasons in the
       specification (Verification and sign-off)
