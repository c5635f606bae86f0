==========================================
Run r02, lane count and outline
==========================================

.. sectnum::

Lane count
==========

LANES is set to the even value whose trial synthesis comes nearest 100,000
cells while the die at 56% stays under 7 mm2. Trial syntheses of the RTL of
commit 0b55dfa, with only the default of LANES changed, gave the following
figures. Cell area is as synthesized, before the scan swap.

====== ========= =============
LANES  Cells     Cell area
====== ========= =============
22     95,298    1.649 mm2
24     99,700    1.706 mm2
26     103,409   1.763 mm2
32     116,528   1.934 mm2
====== ========= =============

24 lanes come nearest, 300 cells under 100,000. Their scanned cells take
1.982 mm2, and the floorplan stage puts the die at which they fill 56% of
the core less the SRAMs at 3,221.8 x 2,147.9 um (6.920 mm2), so the outline
is 3,222 x 2,148 um. The horizontal search range is then -12 to +11
columns.

Search pipeline
===============

Synthesis estimated the lane's first stage at -0.73 ns before any repair at
24 lanes (-1.38 ns at 32), on the path from the block pair register through
an 8-bit absolute difference and a four-operand sum, because the library
has no full adder and sums map to ripple chains. A re-pipelined lane with
3:2 compression and carry-prefix adders reached +2.59 ns in the same
estimate, but cost 8,148 cells and 911 flops at 24 lanes, which would have
pushed the outline over 7 mm2 and the lane count down to 22. Run r01 had
already shown the original lane closing after placement and repair, so the
original stays, and this run checks it at 24 lanes.

Result
======

The layout of commit 7981574 routed with no router violations. The
following lines are from the flow's final summary.

::

   Design area 5294756 um^2 79% utilization.
   worst slack max 1.05
   tns max 0.00
   worst slack min 0.10
   tns min 0.00

The placement check passed, with the centre at 66.8%, the north-east at
66.9% and the south-west at 62.7% of their rows. The 16 chains hold 1,260
flops each on core_clk (1,251 on the last) and 78 on pclk. The constraints
check of the sign-off command on the placed DEF passed (SIGNOFF PARTIAL,
lock, constrained, exceptions and sdc).

Area by unit
============

The following table gives the synthesis of run r02 by unit, against the
architecture plan's estimate at 32 lanes, from the flow's unit report.
Scanned area is the area after the scan swap.

============================================ ======== ======== ============= ==========
Unit                                         Cells    Flops    Scanned area  Plan
============================================ ======== ======== ============= ==========
Window, staging strip, pair register         34,329   8,944    0.790 mm2     0.81 mm2
Lanes (24)                                   37,512   1,296    0.454 mm2     0.47 (32)
Block, minimum select, control, fan-out      5,519    1,476    0.130 mm2     0.13 mm2
Calibration table and ratio path             9,240    2,856    0.248 mm2     0.19 mm2
Colour map, smoother, egress                 8,032    2,278    0.199 mm2     0.16 mm2
Ingress, bands, APB, crossings and the rest  5,056    2,119    0.161 mm2     0.17 mm2
Total                                        99,688   18,969   1.982 mm2     1.99 mm2
============================================ ======== ======== ============= ==========

The tables in flops (calibration 1,820 flops, colour map 1,939) take more
than the plan allowed, and the window needs 3.8 cells a bit for its
rotation in both directions and its shift.

Before and after
================

The following table compares the two layouts.

========================== ================ ================
Figure                     r01 (32 lanes)   r02 (24 lanes)
========================== ================ ================
Cells                      116,528          99,688
Die                        6.742 mm2        6.921 mm2
Utilization less SRAMs     66.6%            56.3%
Setup WNS (flow)           +1.15 ns         +1.05 ns
Hold WNS (flow)            +0.10 ns         +0.10 ns
Router violations          0                0
========================== ================ ================
