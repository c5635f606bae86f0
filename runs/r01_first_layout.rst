==========================================
Run r01, first full-size layout
==========================================

.. sectnum::

Run
===

The first synthesis of the whole design at LANES = 32 was placed and
routed on the plan's first outline of 3,180 x 2,120 um, with the flow of
commit 3334c50. Synthesis gave 116,528 cells, 20,329 registers and 452
clock gates. The standard cells took 1.935 mm2 as synthesized and 2.230 mm2
after the scan swap, which is 66.6% of the core less the SRAMs.

Findings
========

Timing closed with margin. The following lines are from the flow's final
summary.

::

   worst slack max 1.15
   tns max 0.00
   worst slack min 0.10
   tns min 0.00

At placement the worst setup slack was +0.46 ns, on SRAM read paths (ratio
band +0.461 ns, narrowband band +0.489 ns, green band +0.505 ns, line store
+0.611 ns). The window-to-lane network had 655 nets, the longest 2.07 mm of
wire, and its least slack was +1.36 ns. Congestion over the window used
42%, 45%, 41% and 31% of the Metal2 to Metal5 tracks on average, with the
worst bin at 68% on Metal4.

The outline failed. The placement check found the centre at 82.9%, the
south-west at 81.9% and the north-east at 84.1% of their rows, against a
density limit of 70%, and the die at which the scanned cells fill 56% of the
core less the SRAMs was 7.37 mm2, over the 7 mm2 ceiling. The lane count
had to come down.

Two fixes followed in the flow. The SRAM clock pins are taken off the clock
net while the tree is built and driven afterwards by a buffer beside their
capture flops' clock gate, because the tree builder had clocked the SRAMs
1.4 ns early and forced hold buffers onto every path into them. The clock
clusters may span 400 um instead of 60 um, which cut the clock buffers from
about 9,300 to 3,700 for a skew of 156 ps.

Not checked
===========

No sign-off run was completed on this layout. A run of the timing, layout
and deck groups passed placement, grid, antenna, macros, parasitics,
electrical, corners, slack, exceptions, clocks, constrained, sdc, power,
routing, LVS and IR drop, but the layout was replaced by run r02 while it
ran, so its figures are not kept, and its DRC was stopped.
