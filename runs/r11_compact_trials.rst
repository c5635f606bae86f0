==========================================
Run r11: compact outline trials
==========================================

.. sectnum::

Runs
====

Run r11 is the set of trial layouts that sized the compact outline of
revision 1.2 (the plan, Darling-OXI revision 1.2 compact outline). Each
trial took release 1.1's RTL from synthesis through detailed routing in a
die of 3,072 x 2,048 um, on eight threads, in about 75 s. Each trial was
judged at its first global route by the overflow and the congestion report,
and then by the placement and the routed slack. The flow's own slack is
given, which reads setup about 0.1 ns better than sign-off. The trials
were built in the work tree from commit fd5b87f and the uncommitted plan
scripts that commits f5af7a8 to 85d97c6 then landed. Trial c07 is the
layout of those commits, which run r12 rebuilt from a clean checkout.

The following table gives the trials. Overflow counts the gcell edges and
the tracks by which the first global route exceeded the adjusted capacity,
as the router's log gives them. Every such edge still had free tracks. Release 1.0 read 8 edges
and 8 tracks.

===== ================================================== ============ ============== ========== ========
Trial Change                                             Rows (um2)   Overflow       Flow setup Router
                                                                      (edges/tracks)            markers
===== ================================================== ============ ============== ========== ========
c01   line store and G1 in the south strip, halo 20 um   2,570,533    537 / 1,159    +0.739 ns  0
c02   line store back under the west pair, G1 alone in   2,724,556    33 / 36        +0.786 ns  0
      the south strip, halo 10 um
c03   c02 with G2 in the north-east corner over the east 2,724,556    389 / 687      +0.465 ns  0
      pair
c04   c02 with the east pins at their 1.1 places and a   2,724,556    127 / 163      +0.758 ns  0
      placement target of 0.82
c05   c04 with a placement target of 0.76                2,724,556    66 / 77        +0.806 ns  0
c07   c02 with the east pins at their 1.1 places         2,724,556    66 / 77        +0.806 ns  0
c08a  c07 with the read-data flops of G0, G1, G2 and the 2,724,556    121 / 159      +0.779 ns  0
      line store held by regions at their pin edges
c08b  c07 with every SRAM's read-data flops held at its  2,724,556    not read       not read   6,421 at
      pin edge and the pair channels open to the placer                                         iteration 3
c09   c07 with pair channels of 60 um in place of 80 um  2,725,917    67 / 87        +0.737 ns  0
===== ================================================== ============ ============== ========== ========

Causes and fixes
================

In c01 the line store stood in the south strip beside G1, and the
south-west corner below the west pair was left as a pocket of 0.30 mm2 of
rows. The placer filled it with 207,000 um2 of window cells, drawn to the
west channel's south end, where the narrowband capture flops sit. Their
nets to the lanes then left the pocket through its only opening, an 88 um
gap between the west pair and G1, and 490 of the 537 overflowing edges lay
in the pocket and that gap.

::

   violation type: Horizontal congestion
   comment: capacity:22 usage:34 congestion:12
   bbox = (763.2000, 432.0000) - (770.4000, 439.2000) on Layer -

Trial c02 put the line store back under the west pair, as in 1.0, which
leaves a gap of 39 um between them. A halo of 10 um leaves five rows in it
for the line store's capture flops, where 20 um left none. The south strip
then holds G1 alone, and the centre reaches the south edge east of it. The
overflow fell to 36 tracks, all in the 88 um gap through which the
north-east region above the east pair meets the centre, and mostly on
colour-map nets.

Trial c03 moved G2 over the east pair to open the north-east region along
its whole width. The overlay pins and the east channel's north end then
shared an 88 um band between the east pair and G2, and the overflow rose
to 687 tracks there, with 0.3 ns of setup lost. The arrangement of c02 was
kept.

In c02 the placer raised 1.0's target density of 0.70 to the least that the
free rows allow (0.76, GPL-0302) and, in timing-driven placement, to 0.81.
Trials c04 and c05 set the target from the start, on a tree that already
had the east pins at their 1.1 places (the change of c07, made between c02
and c04). A target of 0.82 (c04) packed the north-east region more and
doubled the overflow at the gap against c07. A target of 0.76 (c05) gave
every figure of c07, since it is the value that the placer picks itself.
The target is therefore left at 0.70, and the floorplan check holds each
placed region to 82%. The rise from 36 tracks in c02 to 77 in c05 and c07
came with the east pins, not with the target.

Sign-off on trial c02
=====================

The layout of c02 was finished with the hold ECO and timed by sign-off
(``signoff run signoff/darling_oxi_compact.toml --only
slack,electrical,frozen,clocks,placement,macros``). All six groups passed:

::

   PASS  placement    3 of 3 items passed, 22 s
   PASS  frozen       2 of 2 items passed, 128 s
   PASS  macros       11 of 11 items passed, 183 s
   PASS  electrical   19 of 19 items passed, 245 s
   PASS  slack        39 of 39 items passed, 246 s
   PASS  clocks       16 of 16 items passed, 398 s
   figures: die_area_um2=6.2915e+06 core_area_um2=6.0727e+06 cell_area_um2=2.1373e+06 period_ns=9.009 setup_slack_ns=0.69133 hold_slack_ns=0.042095

``frozen`` compared the ports and the edge and order of every pin with
release 1.1's final DEF across the two outlines.

The project's clock report then read a register latency spread of 0.269 ns
at the slow corner, over the target of 0.25 ns. The spread came from a few
leaves at either end: two window flops on a leaf with two sinks and eight
narrowband address registers at 1.876 to 1.888 ns, and seven registers of
``u_apb.threshold_q`` and ``u_ingress`` on one leaf at 2.145 ns, while the
other 18,900 registers lay between 1.899 and 2.130 ns.

::

   core_clk   register      18918      1.876      2.145      0.269

A tree built with a skew bound of 0.15 ns in place of 0.25 ns (trial c06)
was the same tree, cell for cell (skew 165.3 ps, 3,861 buffers), as 1.0
found at 0.15 and 0.20 ns, and was stopped before routing.

Clock spread and read-data flops
================================

Trial c07 placed the east pins at 1.1's positions, as the plan says, where
c02 had them 35.7 um higher. That small change of placement gave another
tree, with a register spread of 0.220 ns at the slow corner and 0.169 ns at
the fast corner.

::

   core_clk   register      18918      2.167      2.387      0.220

The hold ECO was given a step that resizes leaf buffers whose registers
fall outside a 0.23 ns window (commit e3b0ca5). On the routed layout of
c02 it planned five resizes (``clkbuf_leaf_136_core_clk`` to
``sg13g2_buf_4``, four early leaves to ``sg13g2_buf_1``). On c07 it found
none, so the step has not yet changed a layout. The global route of c07
read 77 tracks over the adjusted capacity on 66 edges, 57 of them in the
north-east gap, against 36 on c02, and detailed routing again ended
without a marker.

The review of the plan found the SRAM read-data flops away from their
pins (design review, Revision 1.2 review, C4 and C5). Trial c08a held the
read-data flops of the four upright SRAMs in regions along their pin
edges. The line store's 32 flops then filled the four rows of the gap
below the west pair, which also carries the video inputs, and the overflow
rose to 159 tracks, at that gap and at the north-east gap. Trial c08b also
held the turned SRAMs' flops in their channels and took the soft
blockages off the channels. The placer then filled the channels, whose
routes out run over the inner column on Metal5, and detailed routing still
had 6,421 markers at its third iteration, when it was stopped. Neither was
kept, and the read paths stay as sign-off times them.

Narrower channels
=================

Trial c09 narrowed both pair channels from 80 to 60 um, which moves the
north strip and the centre's west edge 20 um west and the east pair's
inner edge 20 um east. Its first global route read 87 tracks over the
adjusted capacity, 57 of them again in the north-east gap, and the hold
ECO's timing on sign-off's parasitics read setup +0.687 ns against
+0.742 ns on c07, so the channels stay at 80 um.

On c09 the clock leaf step acted for the first time. The routed tree read
a spread of 0.252 ns, and the step resized one late leaf:

::

   register latency 2.212 to 2.464 ns, spread 0.252 ns; window 2.220 to 2.450 ns leaves 9 of 18918 registers outside
   u_calibration.g_entry\[221\].u_gate.u_gate           sg13g2_slgcp_1       2.212     2.213  none: no other size
   clkbuf_leaf_2_u_search_u_window__00047_              sg13g2_buf_2         2.464     2.464  to sg13g2_buf_4

The ECO then rerouted 8 nets, detailed routing ended without a marker, and
the final spread was 0.246 ns. The early end, a clock gate of the
calibration table, has no other size and stayed.
