==========================================
Darling-OXI layout runs
==========================================

.. sectnum::

Run table
=========

Each run below took the full design from synthesis through detailed routing
on eight threads. The following table gives the figures of the flow's own
reports and, for each run that sign-off timed, sign-off's slack beside them.
Slack is at the slow corner for setup and the fast corner for hold, with 5%
OCV and the uncertainties of the specification. The flow's own extraction
reads setup about 0.17 ns better than sign-off, so the sign-off columns are
the figures that count. Cell area is the scanned standard-cell area from
the floorplan stage's outline report.

===== ======= ===== =============== ========== ========= ====== ========= ========= ===== ============ ============
Run   Commit  LANES Die (um)        Stage      Flow      Flow   Flow      Overflow  DRC   Sign-off     Sign-off
                                               setup WNS TNS    hold WNS                    setup        hold
===== ======= ===== =============== ========== ========= ====== ========= ========= ===== ============ ============
r01   3334c50 32    3,180 x 2,120   routed     +1.15 ns  0      +0.10 ns  9 tracks  0     not timed    not timed
r02   7981574 24    3,222 x 2,148   routed     +1.05 ns  0      +0.10 ns  9 tracks  0     not recorded -0.0003 ns
r03   911c823 24    3,222 x 2,148   hold ECO   +1.05 ns  0      +0.10 ns  9 tracks  0     +1.038 ns    +0.009 ns
r04   705daa5 24    3,222 x 2,148   hold ECO   +1.05 ns  0      +0.10 ns  9 tracks  0     +1.038 ns    +0.038 ns
r07   35e438e 24    3,222 x 2,148   hold ECO   +0.79 ns  0      +0.10 ns  8 tracks  0     +0.617 ns    +0.051 ns
r08   e5cc032 24    3,222 x 2,148   hold ECO   +0.79 ns  0      +0.10 ns  8 tracks  0     +0.617 ns    +0.051 ns
r09   7640375 24    3,222 x 2,148   MOTION ECO +0.78 ns  0      +0.09 ns  -         0     +0.615 ns    +0.037 ns
r10   7640375 24    3,222 x 2,148   MOTION ECO +0.78 ns  0      +0.09 ns  -         0     +0.615 ns    +0.037 ns
r11   fd5b87f 24    3,072 x 2,048   hold ECO   +0.79 ns  0      +0.10 ns  36 tracks 0     +0.691 ns    +0.042 ns
r12   7df558c 24    3,072 x 2,048   hold ECO   +0.81 ns  0      +0.10 ns  77 tracks 0     +0.743 ns    +0.046 ns
r14   b455830 24    3,072 x 2,048   ECO        +0.22 ns  0      +0.10 ns  142       0     +0.189 ns    +0.047 ns
                                                                          tracks
r15   0a5bbbd 24    3,072 x 2,048   ECO        +0.28 ns  0      +0.10 ns  149       0     +0.296 ns    +0.050 ns
                                                                          tracks
r16   0b34f94 24    3,072 x 2,048   spares     -         -      -         -         0     +0.303 ns    +0.049 ns
r17   9c15500 24    3,072 x 2,048   spares     -         -      -         -         0     +0.302 ns    +0.050 ns
r18   46f713f 24    3,072 x 2,048   metal-only -         -      -         -         0     +0.275 ns    +0.050 ns
r19   d004276 24    3,072 x 2,048   metal-only -         -      -         -         0     +0.302 ns    +0.050 ns
r20   3ad2de0 24    3,072 x 2,048   spares     +0.25 ns  0      +0.08 ns  81 tracks 0     +0.278 ns    +0.040 ns
r21   9c42089 24    3,072 x 2,048   spares     +0.28 ns  0      +0.04 ns  81 tracks 0     +0.278 ns    +0.040 ns
r23   9386a22 24    3,072 x 2,048   spares     +0.26 ns  0      +0.10 ns  282       0     +0.271 ns    +0.032 ns
                                                                          tracks
r24   e00dff7 24    3,072 x 2,048   spares     +0.24 ns  0      +0.09 ns  158       0     +0.264 ns    +0.043 ns
                                                                          tracks
===== ======= ===== =============== ========== ========= ====== ========= ========= ===== ============ ============

The sign-off figures come from the whole sign-off runs of r03, r04, r08,
r10, r12, r15, r17 and r19, from ``signoff run --only`` of the logic, layout
and timing checks on trial t1 of r16 and on trial b4 of r18, from ``signoff run --only slack`` on r07, on the last
build of r09 and on trial c02 of r11 (the work tree on commit fd5b87f with
the compact scripts that landed after it), from ``signoff run --only
timing`` on trial g03 of r14,
from ``signoff run --only slack,electrical,power`` on trial t13 of r23
(the work tree on commit 9386a22 with the layout settings that commit
c5d42f7 committed, less the ECO's repair on sign-off's parasitics and the
sizing stage, which came after it),
and from the failed slack item of r02's sign-off run, whose setup figure
was not kept. No sign-off run finished on r01. Runs r09 and r10 start from
the 1.0 database of r08 and route only the nets of the change, by
incremental global routing, which reports no overflow figure.

The overflow column counts the tracks by which global routing exceeded the
adjusted capacity of its gcell edges (the capacity less each layer's
reserve). Every such edge still had free tracks, so no edge was over its
physical capacity, and detailed routing finished without a marker. The DRC
column counts the router's own markers after detailed routing.

The following table gives the area figures of the same runs.

===== ============ ==================== ========================= =============
Run   Cells        Cell area, scanned   Utilization less SRAMs    Die area
===== ============ ==================== ========================= =============
r01   116,528      2.230 mm2            66.6%                     6.742 mm2
r02   99,688       1.982 mm2            56.3%                     6.921 mm2
r03   99,688       1.982 mm2            56.3%                     6.921 mm2
r04   99,688       1.982 mm2            56.3%                     6.921 mm2
r07   99,688       1.982 mm2            56.3%                     6.921 mm2
r08   99,688       1.982 mm2            56.3%                     6.921 mm2
r09   99,876       1.982 mm2 (1.0)      56.3% (1.0)               6.921 mm2
r10   99,876       1.982 mm2 (1.0)      56.3% (1.0)               6.921 mm2
r11   99,876       1.985 mm2            68.3%                     6.291 mm2
r12   99,876       1.985 mm2            68.3%                     6.291 mm2
r14   99,008       1.984 mm2            68.3%                     6.291 mm2
r15   99,008       1.984 mm2            68.3%                     6.291 mm2
r16   99,008       1.984 mm2            68.3%                     6.291 mm2
r17   99,008       1.984 mm2            68.3%                     6.291 mm2
r18   98,966       1.984 mm2 (1.3)      68.3% (1.3)               6.291 mm2
r19   98,966       1.984 mm2 (1.3)      68.3% (1.3)               6.291 mm2
===== ============ ==================== ========================= =============

Runs r09 and r10 synthesize the patched RTL only to derive the patch, and
keep the 1.0 floorplan, so their area figures other than the cell count
are those of 1.0. The ECO adds 194 cells, 27 of them flops, to the placed
design.

Records
=======

Each run that decided something has a record of its own in this folder:
"Run r01, first full-size layout", "Run r02, lane count and outline",
"Run r03, hold repair on the routed layout", "Run r04, hold margin of the
routed repair", "Own checks on bad inputs" (r05), "Run r06, hand-off views
read back", "Run r07: clock tree balance", "Run r08: release 1.0", "Run
r09: the MOTION ECO", "Run r10: release 1.1", "Run r11: compact outline
trials", "Run r12: release 1.2", "Run r13: testbench and timing at
8.0 ns", "Run r14: 125 MHz grade trials", "Run r15: release 1.3", "Run
r16: spare plan and stage trials", "Run r17: release 1.4", "Run r18:
metal-only stage trials" and "Run r19: release 1.5". By
sign-off's parasitics, run r02 missed hold by 0.3 ps at the fast corner,
run r03 met it by 9 ps and run r04 by 38 ps. Run r07 rebuilt the clock tree
and meets it by 51 ps. Run r08 is the release run from a clean checkout,
whose final DEF is identical to that of run r07. Runs r09 and r10 add the
MOTION change to that layout, and r10 is the release run of 1.1 from a
clean checkout, whose ECO layout is identical to the last build of r09.
Its hold margin of 37 ps is 14 ps below 1.0's, on a 1.0 scan path whose
capture leaf took two of the new flops. Records r05, r06 and r13 ran no layout
stage and have no row in the tables. Run r13 timed the final layouts of
r10 and r12 at the 125 MHz grade's period of 8.0 ns.

Runs r14 and r15 lay out release 1.1's RTL at the 125 MHz grade's period
of 8.0 ns in the compact outline (revision 1.3), and their slack is against
8.0 ns. Run r14's row is trial g03, the trial that set the grade's flow
(its other trials are in its own table), and r15 is the release run of 1.3
from a clean checkout, whose final DEF is that of the work tree's last
build from the same commit. Their ECO stage repairs setup on sign-off's
parasitics before hold.

Runs r16 and r17 add spare groups to r15's routed database (revision 1.4)
and route only the tie nets, so they have no flow figures of their own and
no global route of their own; their area figures are r15's. Run r16's row
is trial t1 (its other trials are in its own tables), and r17 is the
release run of 1.4 from a clean checkout, whose final DEF is that of trial
t2 and of the work tree's build.

Runs r18 and r19 make revision 1.5 on r17's routed database in the metal
layers alone and route only the changed nets, so they too have no flow
figures or global route of their own; their cell count is the patched
RTL's synthesis and their area figures are r15's. Run r18's row is trial b4
(its other trials are in its own table), the build that the design review
worked on, timed by sign-off's timing checks, and r19 is the release run
of 1.5 from a clean checkout, whose final DEF is that of trial b5 and of the
work tree's build.

Run r20 lays out revision 1.6's patched RTL afresh in release 1.2's
outline and adds its spares, and its row is trial t5 (its other trials are
in its own table), timed by sign-off's timing checks. Its overflow is that
of the first global route. Run r21 is the release run of 1.6 from a clean
checkout, whose final DEF is that of the work tree's build after the clock
leaf trials of r20.

Runs r11 and r12 lay out release 1.1's RTL in the compact outline of
revision 1.2. Their overflow is that of the first global route, and the
trials of r11 are in its own table. Run r12 is the release run of 1.2 from
a clean checkout, whose final DEF is identical to trial c07 of r11, and it
rebuilt 1.0 and 1.1 with their final DEFs identical to those of r08 and
r10.

Run r22 is no layout run: it reads r21's workload power by kind and unit
from sign-off's per-instance report. Run r23 is the set of trials of
revision 1.7's new layout; its row gives trial t13, whose flow figures are
those of the routing stage's repair, and whose overflow is that of the
incremental global route after the first (220 edges, 282 tracks over the
adjusted capacity, each with free tracks).

Run r24 lays out release 1.6.1, release 1.6 with two repairs, and is its
release run from a clean checkout. Its trials t1 to t4 are in its own
record, and its row gives the release run's layout, which is trial t4's
(the same final DEF). Its flow figures are those of the final layout's own
report, and its overflow is that which the routing stage's repair found in
the global routes before it rerouted the changed nets.
