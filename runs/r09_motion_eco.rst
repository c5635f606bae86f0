==========================================
Run r09: the MOTION ECO
==========================================

.. sectnum::

Run
===

Run r09 built revision 1.1 as an ECO on the released layout of revision
1.0, in the work tree on eight threads, from commit 30eaefb to commit
7640375. The 1.0 database was the one that run r08 signed off, whose final
DEF the flow rebuilt byte for byte. Each build ran ``make eco-motion``,
which patches a copy of the sources, synthesizes it, derives the gate-level
patch, lays it into the 1.0 database in two passes and finishes the GDS.
The ECO takes about six minutes. Four builds decided something, and this
record gives what each one showed and what followed.

Plan and patch
==============

The patch is derived from the synthesis of the patched RTL and from two
OR terms written by hand, as the ECO plan gives it. The following lines
are from the last build.

::

   derive_patch: 27 flops, 133 other cells, 16 rewired nets, map test on u_apb._0054_
   derive_patch: chain 1 from 1260 to 1274 flops
   derive_patch: chain 13 from 1260 to 1273 flops

The 133 other cells are 102 gates of the count's cones, 13 AND-OR cells
of the read data, 8 cells of the two address decodes, the OR of the map
test, 8 reset and scan enable buffers and one tie cell. The count's flops and gates
stand beside ``u_colour_map.arrival_q`` near (870, 850) um, and
``motion_q`` beside ``u_apb.read_data_q`` near (2,680, 2,045) um. The
first pass added 33 repair buffers, mostly on the 2 mm nets between the
two groups, whose setup it took from -1.99 ns to met on placement
estimates. The second pass, on sign-off's parasitics of the routed
change, found no hold end to repair. Detailed routing ended with 0
markers both times.

Builds
======

Build A, the first complete one, gave SIGNOFF FAIL on slack: hold missed by
0.101 ns on the scan path ``motion_q[4]`` to ``motion_q[5]``. The
parasitics check of the same layout showed the cause, 82 nets with no or
partial parasitics, all of them nets of the new flops. The new flops had
been created with bare brackets in their names (``field_count_q[4]``), which
the DEF's readers took as a bus index, so their clock pins were lost. The
patch now escapes the brackets as the 1.0 names are escaped, and with whole
parasitics the same layout met every slack item.

Build B then failed the equivalence check against the patched RTL:

::

   equivalence final: Verdict: NOT-EQUIVALENT (exit 1)
   Found difference for PO: apb_prdata[0] (index 0)

The ``motion_q`` group had taken its reset from ``u_apb.read_data_q``,
beside which it stands, but that register has no reset, so its reset pin is
tied high and ``MOTION`` was never cleared. The group now takes the core
reset from ``u_apb.perform_q``, and the check proved build C equal.

Build C passed the scan shift, four-state reset and layout checks, but its
register clock spread at the slow corner was 0.691 ns against 0.247 ns in
1.0. Seven ``motion_q`` flops had taken the nearest leaves with room, and
those leaves also clock gates, so they are balanced about 0.5 ns early
(1.573 to 1.862 ns). Each new flop now takes the nearest leaf that clocks
registers alone.

Build D is the last. The following table gives its figures against run
r08.

=================================== ============ ============
Figure                              Run r08      Build D
=================================== ============ ============
setup_slack_ns (func, slow)         0.6170       see run r10
hold_slack_ns (fast)                0.0512       see run r10
Register spread, slow               0.247 ns     0.249 ns
Register spread, fast               0.153 ns     0.153 ns
Insertion delay, slow               2.015-2.262  2.016-2.265
New flops within the 1.0 spread     -            27 of 27, both corners
Chains 1 and 13                     1,260        1,274 and 1,273
Cells added, moved (sign-off)       -            194, 0
=================================== ============ ============

The clock of each new flop, and whether it lies inside the 1.0 spread, is
in ``eco_motion_clock_slow.rpt`` and ``eco_motion_clock_fast.rpt`` of the
ECO's reports. Adding a pin to 19 leaves moved their existing registers by
up to 3 ps, which takes the slow spread from 0.247 to 0.249 ns, 1 ps
inside the tree stage's 0.25 ns.

Checks of the ECO on bad inputs
===============================

The two checks that the ECO's scripts make were each fed a bad input once.
The patch derivation, given the 1.0 synthesis netlist in place of the
patched one, stops with ``synthesis gives 0 new registers, not 27``. The
ECO stage, with the lock on the start cells taken out of its first
legalization in a scratch copy, stops with ``27 start cells moved:
u_apb._0350_ ...``. The equivalence check found build B's fault above.

Not checked here
================

The whole sign-off of build D is run r10, from a clean checkout. The
equivalence check compares functional mode only, with ``scan_en`` held at
0, and the new flops' scan paths rest on the scan shift check. A check run
of the own checks against build C once started the 1.0 flow in the ECO's
folder, because the final layout's rule named the 1.0 hold stage; it was
stopped, its files were removed, and the rule now finishes the stage that
``FINAL_STAGE`` names.
