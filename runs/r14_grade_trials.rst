==========================================
Run r14: 125 MHz grade trials
==========================================

.. sectnum::

Runs
====

Run r14 is the set of trial layouts that set the flow of the 125 MHz speed
grade (revision 1.3; the plan, Darling-OXI 125 MHz speed grade plan).
Each trial took release 1.1's RTL from synthesis at 8.0 ns through
placement and the clock tree, and the trials that went on went through
detailed routing and the routed ECO, in 1.2's outline with 1.2's SRAM plan
and pins, on eight threads: synthesis, floorplan and placement took about
1.5 minutes, the tree 0.5 minutes, and routing to GDS about 3 minutes. The
trials were built in the work tree from commit 30e777f on, with the flow
scripts that commits b8260b9 to 6d36a72 landed; trial g03's scripts are
those of commit 119ac26 with the routed ECO of b455830.

Each trial was judged after the clock tree by the flow's own setup slack
sorted into the timing study's path classes (``grade/stage_classes.tcl``,
wires from placement) and by a global route of the tree stage alone
(``grade/stage_congestion.tcl``), and the routed trials then by sign-off's
timing (``signoff run signoff/darling_oxi_125.toml --only timing``). The
overflow counts the gcell edges and tracks by which the first global route
exceeded the adjusted capacity, as the router gives them. Every such edge
still had free tracks.

===== =========================================== ================= ============== ====================
Trial Change                                      Flow setup after  Overflow       Sign-off setup, slow
                                                  the tree          (edges/tracks)
===== =========================================== ================= ============== ====================
g01   1.2's flow with the grade's constraints     -0.277 ns, 9      not routed     not routed
                                                  classes failing
g02   g01 with read-data flops at the pins, SRAM  +0.200 ns         196 / 242      -0.266 ns, 3
      clocks 0.6 ns ahead, lanes' first stage                                      endpoints
      one drive-1 buffer later
g03   g02 with the calibration table gathered     +0.035 ns         135 / 142      +0.189 ns; clock pin
      into the north-east gap and the colour map                                   slew 223 ps at the
      out of it; routed ECO repairing setup on                                     typical corner
      sign-off's parasitics
g04   g03 with the calibration table gathered     +0.101 ns         242 / 370      not routed
      west and the colour map east
g05   g03 with a 70% density cap over the gap     -0.063 ns         not read:      not routed
                                                                    router stopped
                                                                    rules on clock
                                                                    nets
===== =========================================== ================= ============== ====================

Trials
======

g01. The released flow with the grade's constraints alone. After the tree
nine classes failed: the reads of NB0 (-0.277 ns) and G3 (-0.249 ns), whose
capture gates stood 874 and 783 um from their SRAMs, the window-to-lane
network (-0.121 ns), the SAD trees (-0.106 ns), the line store and four
ratio SRAMs (-0.069 to -0.012 ns). Synthesis at 8.0 ns reported the clock
missed by 0.28 ns, on the line store's read, which no netlist can mend.

g02. The plan's read-data flops at the pins and its two clock offsets.
Every class met after the tree (reads +0.331 ns or more, SAD trees
+0.200 ns, window network +0.285 ns). Global routing of the tree stage
exceeded the adjusted capacity by 242 tracks, 223 of them at the passage
between G2 and R0. Counting the nets whose pins lie on both sides of that
passage gave 425, of which 334 were the calibration table's own: placement
had put 41% of the table in the north-east gap and the rest west of the
passage. Detailed routing ended without a marker. At sign-off three
endpoints failed, the APB read register by -0.266 ns through a NAND4 of
drive 1 on 135 fF in the calibration table's read, where the flow had read
the routed layout +0.238 ns; this set the routed ECO to repair setup on
sign-off's parasitics.

g03. The calibration table gathered into the gap: after the first global
placement, its cells west of the passage are mirrored through the
passage's corner into the gap and the colour map's cells in the gap out of
it, and placement goes on from there. The tree stage's global route came
to 142 tracks over, 26 at the passage and 89 at the gap's north end, and
401 nets crossed the passage, 208 of them the colour map's. Sign-off's
slack passed every item: setup +0.189 ns at the slow corner (reads of R3
and R2 least), hold +0.047 ns at the fast corner in both modes. The clock
check of sign-off failed on the lanes' first stage: a drive-1 buffer in
front of eight flops left 291 clock pins over 150 ps at the typical corner,
up to 223 ps, so the release layout takes a drive-2 buffer there.

g04. The converse: the calibration table west and the colour map east.
370 tracks over, 304 nets of the table across the passage again, as the
incremental placement drew the table back towards the APB block in the
gap. Rejected.

g05. g03 with a placement density cap of 70% over the gap. The cap pushed
the gap's cells into the centre, the reads of R2, NB0 and NB2 failed after
the tree (-0.063 ns at worst), and the tree stage's global route gave the
clock nets' rules up for congestion. Rejected.

The release layout is g03 with the drive-2 buffer, built by ``make grade``
from the committed settings; its figures are in the release record.
