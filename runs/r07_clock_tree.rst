==========================================
Run r07: clock tree balance
==========================================

.. sectnum::

Cause
=====

On the final layout of run r04, on sign-off's parasitics and without OCV,
the ``core_clk`` registers saw 1.854 to 2.334 ns of insertion delay at the
slow corner, a spread of 0.479 ns against the tree stage's own 0.25 ns
target. The clock tree report now sorts every register by the third of the
die that holds it and by its branch: on the ungated tree, behind a clock
gate, or a capture flop of an SRAM read port. The following table gives
the r04 layout by branch at both corners.

============ ======= ======================== ========================
Branch       Flops   Slow min / mean / max    Fast min / mean / max
============ ======= ======================== ========================
ungated      1,698   1.884 / 1.966 / 2.057    0.825 / 0.883 / 0.954
gated        16,457  1.854 / 1.983 / 2.157    0.791 / 0.888 / 1.011
SRAM capture 736     2.125 / 2.229 / 2.334    0.962 / 0.998 / 1.066
============ ======= ======================== ========================

The late end was the SRAM capture flops, in every region. Each SRAM clock
was joined to the tree after it was built, through a buffer that drove both
the SRAM and the clock gate of its capture flops. The gate's input was
thereby one buffer and up to 680 um of wire later than on the net that the
tree had balanced, and its 64 flops came out 0.15 to 0.3 ns behind the rest
of the tree. A list of the 444 gates by the latency of their flops showed
the twelve capture gates at the top.

The early end was the largest gated branches, the window rows of 288 flops
each. Their gates were early, as the tree balances a gate against its own
branch, and inside each branch the leaves of 400 um clusters spread the
flops by up to 0.2 ns. The regions themselves differed little: the mean
latency of the west, centre and east thirds lay within 0.02 ns of each
other, so neither the root's place below the north clock pins nor the long
wires to the SRAM pairs at the west and east edges added skew of note.

The following table gives the register latency by third of the die
(west, centre, east) as min to max in ns, for run r04 and for the kept
build D below, with the SRAM capture flops apart.

======= ========= ============= ============= ============= =============
Region  Flops     r04 slow      D slow        r04 fast      D fast
======= ========= ============= ============= ============= =============
west    other     1.857-2.155   2.046-2.252   0.820-1.010   0.878-1.027
west    capture   2.164-2.334   2.118-2.225   0.962-1.032   0.919-1.016
centre  other     1.854-2.157   2.055-2.262   0.791-1.011   0.878-1.030
centre  capture   2.140-2.325   2.113-2.211   0.966-1.021   0.918-1.016
east    other     1.877-2.150   2.015-2.233   0.798-1.008   0.879-1.005
east    capture   2.125-2.328   2.104-2.209   0.967-1.066   0.914-0.982
======= ========= ============= ============= ============= =============

Fix
===

Four changes went into the flow, in ``flow/cts.tcl``, ``flow/settings.tcl``
and ``flow/route.tcl``.

* Each SRAM clock buffer now hangs beside the capture gate, with its input
  on the gate's own input net, and drives the SRAM alone. The gate stays
  where the tree balanced it.
* Two SRAMs whose capture gates sit on one leaf net share one buffer, and a
  net with no room under the fanout limit of 8 hands the buffer to the net
  one level up. The first build of the change left a leaf with a fanout of
  9, which this mends.
* Sink clusters span 250 um instead of 400 um. The tree builder's own skew
  fell from 189 ps to 155 ps at 3,902 buffers instead of 3,449. The tree's
  ``-max_skew`` bounds only skew on purpose, and at 0.15 and 0.20 ns the
  builder gave the same tree as at 0.25 ns.
* The hold repair on the routed wires mends only the ends that miss its
  margin of 0.1 ns. Two builds of the changed tree, at 400 um and at
  250 um, each took about 4,450 hold buffers there, 2,230 of them on scan
  inputs, because the repair padded every end that met hold narrowly.
  The hold ECO on sign-off's parasitics still holds 0.04 ns at the end.

Results
=======

The following table gives the four builds of this work beside run r04.
Spread is that of the registers on sign-off's parasitics without OCV, and
the hold buffers are counted at the tree stage, the routing stage and the
hold ECO. The kept build is D.

===== ============================================ =========== =========== ====================
Build Change                                       Spread slow Spread fast Hold buffers
===== ============================================ =========== =========== ====================
r04   SRAM buffer in front of the capture gate     0.479 ns    0.276 ns    847 + 310 + 212
A     SRAM buffer beside the gate, 400 um          0.252 ns    0.212 ns    744 + 303 + 18
B     A, one buffer a tapped net                   0.263 ns    0.231 ns    851 + 4,567 + 0
C     B, 250 um clusters                           0.247 ns    0.153 ns    692 + 4,594 + 0
D     C, routed hold repair at missed ends only    0.247 ns    0.153 ns    692 + 244 + 0
===== ============================================ =========== =========== ====================

Build A broke the fanout limit on one leaf, and B and C lost the gain to
the routed hold repair. The following table gives build D by branch, as
above.

============ ======= ======================== ========================
Branch       Flops   Slow min / mean / max    Fast min / mean / max
============ ======= ======================== ========================
ungated      1,698   2.015 / 2.148 / 2.235    0.878 / 0.956 / 1.019
gated        16,600  2.031 / 2.147 / 2.262    0.892 / 0.943 / 1.030
SRAM capture 593     2.104 / 2.173 / 2.225    0.914 / 0.966 / 1.016
============ ======= ======================== ========================

The capture count is that of flops reached from an SRAM output through
buffers alone. In build D the repair put a pair of inverters before
143 of them, and they are counted as gated. The clock reports read as
follows.

::

   core_clk   register      18891      2.015      2.262      0.247   (slow)
   core_clk   gate            444      1.051      1.885      0.835
   core_clk   sram             13      1.568      1.805      0.237
   core_clk   register      18891      0.878      1.030      0.153   (fast)

The following table gives sign-off's slack, from ``signoff run --only
slack`` on build D (out folder ``build/signoff/slack_r07``) and from the
whole run r04.

============================== ============= =============
Figure                         r04           Build D
============================== ============= =============
Setup, slow corner             +1.038 ns     +0.617 ns
Hold, fast corner              +0.038 ns     +0.051 ns
Hold, slow corner              +0.239 ns     +0.253 ns
Register spread, slow          0.479 ns      0.247 ns
Insertion delay, slow          1.854-2.334   2.015-2.262
Clock buffers                  3,462         3,915
Hold buffers, all stages       1,369         936
============================== ============= =============

Setup fell by 0.42 ns. The worst path is still on the window-to-lane
network, ``u_search.u_window.pair_lower[89]`` to a partial sum of lane 8.
The window row gates used to clock their flops up to 0.3 ns ahead of the
lanes, which lent that network skew, and the balanced tree takes it back.
The insertion delay also rose by 0.15 ns, so the 5% OCV on the unshared
part of the tree costs more. Setup keeps 6.8% of the period.

Unchecked
=========

The tree meets its 0.25 ns target by 3 ps at the slow corner. Latency is
read without OCV, and the clock gates' own latency (1.05 to 1.89 ns) is not
part of the register spread, since the tree balances each gate against its
branch. The whole sign-off of this layout is run r08.
