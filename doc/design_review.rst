==========================================
Darling-OXI design review
==========================================

.. sectnum::

The architecture plan of Darling-OXI was reviewed before design work by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Every finding below was shown with a
failing case. Each fix is now part of the specification or of the interface
specification, and the section that holds it is named in parentheses. The state
names the commit or run at which the test or run last passed.

First review
============

The following table lists the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - A 120 Hz field is 925,000 cycles, but the plan required 562 line
       periods (925,052 cycles). Every field start set the short-field
       error, alpha stayed at zero and no clean start ever came.
     - serious
     - The nominal field is 561 line periods and 1,594 cycles, the shortest
       legal field is 924,600 cycles, and each legal start re-phases the
       line grid (Field and line grid, Latency and derived bounds).
     - ``+test=field_change``, fields of 925,000 cycles with no status bit
       and live alpha, and ``+test=shortest_field``, fields of 924,600
       cycles, both run outside the 40 s bench budget
     - passed, ``make bench-long``, commit 67c885a
   * - R2
     - Overlay rows 538 and 539 leave in lines 562 and 563, after the next
       field start had restarted the only timer, so they were lost or left
       52 cycles early.
     - serious
     - An output timer starts 39,504 cycles after each field start and runs
       the smoother's output, the colour map and egress beside the next
       field's input timer (Timers).
     - ``+test=field_change``, every beat of rows 538 and 539 on its cycle
     - passed, ``make bench-long``, commit 67c885a
   * - R3
     - A core reset ended a table write with ``apb_pslverr``, but its
       request stayed up and the core half performed the write into the
       cleared table after the reset. A second access could also overwrite
       the held data while the request was high.
     - serious
     - The ``pclk`` copy of the core reset ends the access with
       ``apb_pslverr`` and drops its request, the ``pclk`` half takes no new
       access until request and acknowledge are both low, and the core
       reset's minimum length covers both synchronizers (interface
       specification, Resets).
     - ``+test=apb``, the core reset in each of 12 ``pclk`` cycles of a
       table write, the entry read back cleared and the next write
       landing once
     - passed, ``+test=apb``, commit 67c885a
   * - R4
     - Green 0 with narrowband and red at 1023 saturates both indices to
       255. The upper neighbour of cell 15 wrapped to cell 0 in the four
       parity banks, so 88% of the result came from the opposite corner.
     - serious
     - Cell 15 is its own upper neighbour on both axes, in the RTL and the
       model (Ratio and calibration).
     - ``+test=workload``, whose scene puts pixels at indices 240 to 255
       on both axes, checked by the case generator
     - passed, ``+test=workload``, commit 67c885a
   * - R5
     - A narrowband line that is not sent leaves the row 24 lines older in
       its slot, so the search and the overlay used it with alpha live. A
       missing white-light line did the same.
     - serious
     - Every grid line 0 to 539 needs a narrowband line start and a
       white-light line start in its window, or ``NB_MISSING`` or
       ``WL_WINDOW`` is set and alpha is zero for the rest of the field
       (Input errors).
     - ``+test=drops``, a white-light line dropped in one field and a
       narrowband line in the next
     - passed, ``+test=drops``, commit 67c885a
   * - R6
     - The north-east region was 753 x 481 um (0.36 mm2) for 0.35 mm2 of
       cells, 97% before the APB and port buffers, while the south-west
       held only the ingress.
     - serious
     - The line store and the smoother move to the south-west, G0 stands
       alone in the north strip, and the north-east region extends west
       above the centre to 0.69 mm2 (Outline and regions).
     - Cell utilization of each region at the first placement
     - done, run r02: centre 66.8%, north-east 66.9%, south-west 62.7%
   * - R7
     - Undoing 17 row rotations at each block boundary made every window
       bit take the bit seven rows away, which put 3,456 to 4,224 wires
       across the window's middle against 6,725 Metal2 and Metal4 tracks.
     - serious
     - Even blocks rotate the window up and odd blocks down, so a block
       boundary is an eight-column shift, and an equal SAD also replaces
       the running best on a downward block (Window and lanes).
     - ``+test=workload``, whose scene has equal SADs at two row and two
       column offsets in even and odd blocks, checked by the case
       generator, and global-route congestion over the window
     - passed, ``+test=workload``, commit 67c885a; congestion in run r01
   * - R8
     - On the rotated SRAMs the Metal4 supply stripes run parallel to the
       Metal5 straps, which meet them only by chance, so the grid and
       macro supply checks fail.
     - serious
     - TopMetal1 straps reach those stripes through stacked vias on a
       Metal5 pad, with at least two straps of each net over every macro
       (Power grid).
     - ``signoff run`` with ``--only macros,grid`` on the first layout with
       the power grid
     - passed, sign-off run on run r03
   * - R9
     - At 24 lanes a window of LANES+8 columns straddles band words and
       needs 48 words a block, against 42 loader slots and a 24-word
       staging strip.
     - serious
     - The window spans whole band words, 40 columns for LANES from 18 to
       32, and each lane reads its columns from within it (Sizing
       parameter).
     - The testbench at the frozen lane count, 24, and the unit testbench
       of the search at 16, 24 and 32 lanes
     - passed, the testbench runs at the frozen 24 lanes, commit 67c885a
   * - R10
     - Overlay pixel (0, y) needs ratio pixel (2, y+2) through the ratio
       pipeline, the smoother, the colour map and the output register, so
       ratio rows started at the line start gave at least 39,515 cycles.
     - minor
     - Ratio row r starts a fixed lead before line r+22 (Timers).
     - ``+test=workload``, latency figure on every beat
     - passed, 39,504 cycles, ``+test=workload``, commit 67c885a
   * - R11
     - The white-light line may lead by up to 64 cycles, so row 0 arrives
       before ``s_nb_tuser``. After a reset its first beats were dropped
       and the whole first field was flagged.
     - minor
     - The white-light writer counts its rows from ``s_wl_tuser`` and
       ``s_wl_tlast``, and after a reset the engine starts at the first
       clean field start (Field starts and engine state).
     - ``+test=skew``, white-light lines at +64 and -64 cycles and a core
       reset released between the two field starts
     - passed, ``+test=skew``, commit 67c885a
   * - R12
     - The area estimate was a floor. The flops alone are 1.24 mm2 and 32
       lanes at least 0.47 mm2, so the die at 56% is near 6.9 mm2 of the
       7 mm2 ceiling.
     - minor
     - The budget carries these areas, and LANES is bounded by the ceiling
       as well as by the cell count (Area and outline, Sizing parameter).
     - Area by unit at the first synthesis
     - done, run r02 record
   * - R13
     - The plan's SRAM read margin of 0.9 ns left out the capture flop's
       setup.
     - minor
     - The margins are derived at 0.71 ns (1P) and 0.57 ns (2P), the
       capture flops sit at the pins, and each SRAM's clock branch splits
       from theirs close to the macro (Timing).
     - SRAM read paths reported separately after routing, slow corner
     - done, runs r03, r04 and r08: +0.774 to +1.234 ns on the final layout of run r08 at the slow corner
   * - R14
     - The line store overran the north strip by 0.37 um.
     - minor
     - None needed, because the line store has moved to the south-west.
       The north strip is now sized for G0 (Outline and regions).
     - None
     - none

Second review
=============

The following table lists the findings of a second review of the fixed
plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R15
     - The search of block row b started at line 8b+15, so the window
       loader read word 0 of white-light row 8b+15 before a line that
       started 64 cycles late had written it.
     - serious
     - The search of block row b starts at line 8b+16, cycle 0 (Timers).
     - ``+test=skew``, white-light lines at both limits, including rows
       8b+15 late by 64 cycles
     - passed, ``+test=skew``, commit 67c885a
   * - R16
     - A reset of one domain cleared handshake data that the other domain
       was about to use. ``presetn`` cleared the held address and data
       while the core acted on the synchronized request, which wrote zero
       to address 0, and a core reset cleared the read data just after
       ``pclk`` had sampled the acknowledge.
     - serious
     - The held address, direction, write data and read data have no reset
       and change only for a new access, and both edges of each
       cross-domain reset copy are synchronized (interface specification,
       APB crossing, Resets).
     - ``+test=apb``, ``presetn`` around the core's acceptance of a write
       and the core reset around a read
     - passed, ``+test=apb``, commit 67c885a
   * - R17
     - An early field start would cut an overlay line short, and the plan's
       rules to restart at a field start and to keep every line complete
       conflicted.
     - serious
     - A start before field cycle 924,600 sets ``SHORT_FIELD`` and restarts
       neither timer, so the old field finishes with complete lines and
       alpha zero (Input errors).
     - ``+test=short_field``, an early field start
     - passed, ``+test=short_field``, commit 67c885a

Revision 1.1 review
===================

The specification change of revision 1.1 (the ``MOTION`` register) and its
ECO plan were reviewed before the RTL patch by working cases through them:
the update at field changes and core resets, a read that meets the update,
a ``THRESHOLD`` write in mid-field, the timing of the new registers into the
APB read path, and the chains. The count's timing was probed on the 1.0 RTL,
whose flag writes fell at field cycles 26,617 for block (0, 0) and 916,965
for block (119, 67), as the specification gives them. The following table
lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - M1
     - An eight-beat gap in narrowband line 100 gave block (25, 12) a best
       SAD of 2,275 or 2,859 depending on the data sent while
       ``s_nb_tvalid`` was low, so with ``THRESHOLD`` at 2,500 the count
       depended on ignored data.
     - moderate
     - The count of a field in which ``LINE_LENGTH``, ``LINE_GRID``,
       ``NB_MISSING`` or ``WL_WINDOW`` is detected before the update is not
       specified beyond 0 to 8,160. ``SHORT_FIELD`` alone keeps it exact
       (interface specification, Motion count).
     - ``+test=unclean_start``, range check of the unclean field, and
       ``+test=motion``, exact count of a field with a short start
     - passed, ``make eco-motion-bench-long``, CI at commit 7640375
   * - M2
     - The count's inputs lie in the centre and ``read_data_q`` in the
       north-east, 2 mm apart, so the plan's single group beside both could
       not exist, and joining the chain of ``arrival_q`` with all 27 flops
       would add a scan detour of about 6 mm.
     - moderate
     - Two groups, the count beside ``arrival_q`` on chain 1 and ``motion_q``
       beside ``read_data_q`` on chain 13, each after its register, and the
       repair buffers the long nets between them (ECO plan, Placement).
     - scan shift on the ECO layout and sign-off slack
     - passed, scan check and sign-off, run r10
   * - M3
     - Hanging 27 reset and scan enable pins on the nets of ``arrival_q``
       gave them 32 and 33 loads against the fanout limit of 8, and the
       plan allowed the repair to resize 1.0 cells.
     - moderate
     - New reset and scan enable buffers of at most eight loads, a tie cell
       for ``last_q``, and a repair that may touch only the change's cells
       and nets (ECO plan, Placement and Routing).
     - sign-off electrical and frozen checks
     - passed, sign-off, run r10
   * - M4
     - The goals on cells added and nets rerouted had no figure, so they
       could never fail.
     - moderate
     - Bounds derived in the ECO plan (Sign-off).
     - sign-off goals
     - passed, 194 of 250 cells and 352 of 420 nets, run r10
   * - M5
     - Only the 1.0 placement wrote the chain report, so the scan check on
       the ECO layout would stop on 18,969 chained against 18,996 scan
       flops.
     - moderate
     - The patch writes the ECO's own chain report with the new lengths.
     - scan shift on the ECO layout
     - passed, scan check, run r10
   * - M6
     - The documents did not say at which ``core_clk`` edge a read samples
       its register, so a read whose request rose one edge before the
       update could not be decided.
     - minor
     - The core half copies an access at the edge after the synchronized
       request rises and samples one edge later, and a read that completes
       before the update reads the old count and one that starts after it
       the new (interface specification, APB crossing, Motion count).
     - ``+test=motion``, twelve back-to-back reads across each update
     - passed, ``make eco-motion-bench-long``, CI at commit 7640375
   * - M7
     - A ``THRESHOLD`` write that lands at edge T - 1 of a block's flag
       edge T leaves that block on the old value, which the documents did
       not decide.
     - minor
     - A write acts on a block if the register changes at field cycle
       T - 2 or earlier (specification and interface specification, Motion
       count).
     - ``+test=motion``, a write between block rows, away from any flag
       edge. The edge itself is not probed.
     - passed, ``make eco-motion-bench-long``, CI at commit 7640375
   * - M8
     - The Resets table did not list ``MOTION`` among what the core reset
       clears.
     - minor
     - Added (interface specification, Resets).
     - ``+test=motion``, a core reset in line 100 of a field
     - passed, ``make eco-motion-bench-long``, CI at commit 7640375
   * - M9
     - The outcome table said that a legal start comes at field cycle
       924,600 or later, but an idle engine takes a start at any time.
     - minor
     - Qualified to a running engine (interface specification, Motion
       count).
     - document change only
     - changed, commit b6c8d77

Revision 1.2 review
===================

The plan of revision 1.2 (Darling-OXI revision 1.2 compact outline) was
reviewed before the release layout by working cases through it on the
layout of trial c02 (record r11): the tracks across the pair channels and
the two gaps, the window-to-lane network in the smaller centre, hold
buffers in a denser centre, IR drop at the grid's pitch, capture flops
against the halos, and the pin spans on the shorter edges. The figures
were measured from the trial's DEF and sign-off's parasitics with scripts
of the review, which reproduce release 1.0's clock spread (0.247 ns) and
window report (+0.616 ns). The following table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - C1
     - The floorplan check held the placed regions to 82%, but the final
       layout of c02 filled the centre to 83.0%, the north-east to 84.6%
       and the south-west to 81.5%, and the plan gave no reason for 82%.
     - high
     - The bar is a placement bar, 1% over the least density that the
       placer finds feasible (0.8085), and the final regions are reported
       beside it without a bar. Opening the pair channels to the placer
       (trial c08b) crowded them and left over 6,000 router markers, so
       the channels keep their soft blockages.
     - floorplan check on the placed and the final layout
     - open: final regions over 82%, listed in the release notes
       (Release 1.2, Limitations)
   * - C2
     - The register latency spread was 0.269 ns at the slow corner, over
       the 0.25 ns target.
     - high
     - With the east pins at their 1.1 places the spread fell to 0.220 ns
       (trial c07). The hold ECO now resizes clock leaves outside a
       0.23 ns window before the repair, and found none to resize there.
     - clock tree report of the release layout
     - passed, 0.220 ns at the slow corner and 0.169 ns at the fast
       corner, run r12
   * - C3
     - The north-east region does not meet the centre only through the
       88 um gap, as the plan said: of 448 nets that join it to the rest,
       254 cross the gap, 104 run down the east channel and over R0 and R1
       on Metal5, 43 end in the channel and 30 cross G2. In the gap Metal3
       carried 136 nets against 104 adjusted tracks, and global routing
       exceeded the adjusted capacity by 46 tracks (1.0: 8).
     - moderate
     - Plan corrected with these counts. Moving G2 over the east pair
       (c03) or a placement target of 0.82 (c04) made it worse. No edge
       is over its physical capacity, and detailed routing ends without a
       marker.
     - global route congestion report, sign-off routing check
     - open: overflow over the adjusted capacity, listed in the release
       notes (Release 1.2, Limitations)
   * - C4
     - The line store's read-data flops lay up to 437 um from its pins
       (1.0: 43 um), 7 of 32 behind repair buffers, 10 of 32 read-data
       nets carried 10 fF or more of wire, and the read slack fell from
       0.972 to 0.801 ns. The gap below the west pair holds four rows,
       not five.
     - moderate
     - Regions that held the read-data flops of the upright SRAMs at their
       pin edges (trial c08a) raised the overflow to 159 tracks in the
       gap and at the north-east, so they were not kept. The reads meet
       setup, and the rule of the specification (Memories and access
       frames) that read data is registered at the pins is not held by
       this layout.
     - sign-off slack
     - open: listed in the release notes (Release 1.2, Limitations)
   * - C5
     - Only 65 of the 512 read-data flops of the turned SRAMs lay in their
       channels, in 1.0 as in c02. Their nets ran 120 to 445 um (median),
       and 44 carried 10 fF or more. The worst read slack was 0.742 ns on
       NB2 (1.0: 0.939 ns).
     - moderate
     - As C4: the channels keep their soft blockages, and trial c08b with
       capture regions in open channels failed routing.
     - sign-off slack
     - open: listed in the release notes (Release 1.2, Limitations), true
       of 1.0 too
   * - C6
     - Hold buffers rose from 935 to 1,693, and the free share of the
       rows around a hold buffer fell from 25.9% to 14.6% (median), with
       no count in the plan.
     - moderate
     - The counts are recorded by run. The routed and ECO repairs still
       placed their buffers without moving a cell.
     - sign-off hold at the fast corner
     - passed, 890 hold buffers (1.0: 935) and +0.046 ns, run r12
   * - C7
     - The plan's tables came from a trial built before the last pin
       change, whose east pins sat 35.7 um above 1.1's.
     - moderate
     - Every figure of the plan names the run that made it, and the pin
       table is that of the release layout.
     - pin table check, CI; plan figures against run r12
     - changed, commit 0ba6b79
   * - C8
     - Slips in the plan: four rows in the gap, not five; the network's
       0.18 um per um2 divided by rows, not by the centre's box; the south
       edge without G2 is 2,310 um; the south-west holds less than the
       ingress alone.
     - minor
     - Corrected in the plan.
     - document change only
     - changed, commit 0ba6b79

The review found nothing wrong in the pair channels (at most 84 nets
along the west channel against 166 tracks a layer), the window-to-lane
network (longest routed net 1,851 um against 3,243 um in 1.0, least slack
+0.724 ns against +0.616 ns), the grid (every Metal1 rail piece meets a
TopMetal1 via stack of its own net, including the four gap rows and the
channel rows) or the pins (all 190 on their 1.1 edge in 1.1's order, at
least two tracks apart, no pin-access message). It did not check sign-off
IR drop, DRC, LVS, antennas or power on the compact layout, which the
release run covers.

Revision 1.3 review
===================

The plan of the 125 MHz grade (Darling-OXI 125 MHz speed grade plan) was
reviewed before the release layout by working cases through it on the
layout of trial g03 (record r14), with sign-off's database, parasitics and
timing of that trial, the grade's and the shift mode's constraints, one
corner a session: hold at the fast corner after each clock offset, scan
shift through the moved flops, skew at the port registers, clock gate
enables on a moved branch, density and overflow in the centre, the gap and
the passage, and the budgets recomputed. Drive-2 figures were estimated by
swapping the lanes' 155 delay buffers on g03's wires. The following table
lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - G1
     - The plan gave the lanes' figures for a buffer of drive 2, but trial
       g03 had drive 1: its buffers took a median 0.232 ns against an
       estimated 0.176 ns for drive 2, whose window and block paths into
       the first stage keep +0.294 and +0.270 ns instead of +0.392 and
       +0.361 ns.
     - moderate
     - The plan labels g03's lane figures as drive 1 and gives the
       drive-2 estimates; the release record gives the release layout's.
     - clock check and sign-off slack of the release layout
     - passed on the release layout (drive 2): lanes 2.324-2.515 ns at the
       slow corner, 0.091 ns after their launching registers; window
       network +0.369 ns, SAD trees +0.342 ns, run r15
   * - G2
     - The table of what each offset costs named the wrong paths: +0.361 ns
       is a block path into the first stage, which the offset helps; the
       paths that pay are first to second stage (+0.745 ns). The hold
       figures +0.097 and +0.080 ns were scan paths, one of them into the
       minimum select; functional hold into the first stage is +0.330 ns
       (window) and +0.354 ns (block).
     - moderate
     - Table rewritten by path, functional and scan paths apart.
     - document change only
     - changed, commit a18842d
   * - G3
     - The plan's SRAM and read windows (1.45-1.75, 2.15-2.50 ns) were not
       those of the committed targets (1.45-1.80, 2.10-2.50 ns), which
       guaranteed a lead of only 0.30 ns at the slow corner and none at
       the fast corner, against the line store's need of about 0.47 ns;
       R2 and R3 led by 0.579 ns, under the 0.6 ns set at placement. The
       register and lane windows overlap, so nothing checked that the
       lanes come after the registers that launch into them.
     - moderate
     - The clock check holds each SRAM's lead over its own earliest
       read-data flop (0.47 ns slow, 0.15 ns fast) and the lanes' mean
       arrival after the window and block registers' mean (0.05 ns slow,
       0.02 ns fast); plan and targets agree.
     - clock check, seen failing on a raised lead target and on an
       offset group without sinks
     - passed, least lead 0.607 ns (green band SRAM 2) at the slow
       corner and 0.248 ns at the fast corner, lanes 0.091 and 0.039 ns
       after their launching registers, run r15
   * - G4
     - One SRAM clock buffer of drive 4 drove R1, R2 and R3 over 853 um,
       with 0.27 ns of slew at their clock pins at the slow corner and
       157 to 173 ps at the typical corner; R2 and R3 were the worst reads
       (+0.191 and +0.189 ns), their access 0.05 ns slower than the other
       single-port SRAMs'.
     - moderate
     - Each SRAM gets a clock buffer of its own at its clock pins, driven
       from the shared buffer's input, before the lead is set.
     - clock check (sink slew at the typical corner, lead), sign-off slack
     - passed, every SRAM clock pin under 150 ps at the typical corner;
       reads of R1, R2, R3 +0.302, +0.456, +0.394 ns, run r15
   * - G5
     - The project's slew check read the slow and fast corners only, at
       0.45 and 0.30 ns, and passed g03 while sign-off failed 291 clock
       pins at the typical corner (223 ps against 150 ps).
     - moderate
     - The check reads the typical corner too and holds every register
       and SRAM clock pin to 150 ps there, besides every tree pin at each
       corner.
     - clock check, seen failing on a limit below the worst pin
     - passed, worst register or SRAM clock pin 0.137 ns at the typical
       corner, run r15
   * - G6
     - The read budget took 0.36 to 0.38 ns of setup where the read-data
       flops' is 0.306 to 0.324 ns, and the lead formula L - 0.05 ns where
       R3 gives L - 0.07 ns (1.29 ns shared, not 1.4).
     - minor
     - Table and formula corrected; needs of about 0.33 to 0.40 ns
       (single-port) and 0.47 ns (line store).
     - document change only
     - changed, commit a18842d
   * - G7
     - The plan gave the overflow at the tree stage only; after the
       routing stage's repairs g03 exceeded the adjusted capacity by 253
       tracks against 1.2's 90: 65 at the passage, 101 in the north-east
       gap and 63 in the east channel, where 1.2 had none in the last two.
     - minor
     - Both stages given against 1.2. No edge is over its physical
       capacity, and detailed routing ends without a marker.
     - global route reports, sign-off routing check
     - open: 149 tracks over at the first global route and 259 after the
       routing stage's repairs (passage 97, north-east gap 99, east
       channel 42), no edge over its physical capacity, 0 markers, run
       r15; listed in the release notes (Release 1.3, Limitations)
   * - G8
     - The plan gave the placed region densities only; after routing,
       g03's north-east gap was 82.4% full, over the 82% placed-region
       bar (centre 81.7%, south-west 79.6%; 1.2: 82.7%, 84.1%, 80.6%).
     - minor
     - Final figures stated beside the placement bar, which applies at
       placement (C1).
     - floorplan check on the placed layout; final regions reported
     - open: final centre 81.7%, north-east 82.4%, south-west 79.9%
       (placed 79.2%, 78.3%, 77.3%), run r15; listed in the release notes
       (Release 1.3, Limitations)
   * - G9
     - The plan stated sign-off's port skew bar as 300 ps; sign-off holds
       the port registers, with macros in the design, to 0.5 ns (func)
       and 0.6 ns (shift) of the mean.
     - minor
     - Bar corrected; g03's worst port register lay 0.090 ns from the
       mean.
     - sign-off clocks check
     - changed, commit a18842d

The review found the following right: every read met setup in g03
(+0.189 ns at worst) with at most 0.001 ns of wire to its flop; reads keep
+2.211 ns of hold at the fast corner and the SRAM inputs +3.464 ns of setup
and +0.070 ns of hold; no clock gate sits behind a moved buffer, and the
gates' enables keep +0.698 ns of setup and +0.384 ns of hold; shift mode's
worst hold at the fast corner is the functional mode's (+0.047 ns, at a
scan input port), scan into and out of the lanes' first stage +0.096 and
+0.102 ns, into and out of the read-data flops +0.094 and +0.112 ns; the
crossings keep +6.267 ns and the reset pins +7.579 ns against the 8.0 ns
bound; the tree has no inverter and every moved SRAM buffer's chain to the
root has a fanout of at most six; the cell area is within 0.05% of 1.2's;
the grade's constraints differ from the released ones only in the period
and the bound. It did not measure the drive-2 release layout, which did
not exist yet, nor shift mode at the slow corner itself (sign-off gives
+7.27 ns of setup and +0.232 ns of hold there).

Revision 1.4 review
===================

The spare-cell plan of revision 1.4 (Darling-OXI spare-cell plan) was
reviewed by working cases through it on the layout of trial t2 (record
r16), whose final DEF is byte for byte that of the release build. Two
patches were made concrete and mapped onto the nearest free spares of their
types in a scratch OpenROAD session: a new register bit in the north-east
gap, whose D is a 12-cell function (two XOR2, three NAND2, three NOR2, an
AND-OR-invert, an OR-AND-invert, an inverter and the enable mux) of eight
calibration code registers and an enable, and the same bit in the centre
on eight search control registers. Each flop's clock went to the nearest
ungated, register-only ``core_clk`` leaf with room under the fanout limit,
its reset to the nearest net of the core reset tree with room, and, in a
second variant, its scan pins into the nearest chain. Changed nets got
placement estimates with the kit's wire values; every other net kept the
router's extraction of t2, with capacitance scaled by 1.12 and 0.88 as
sign-off scales it for the slow and fast corners, and OpenSTA timed each
corner in its own session at 8.0 ns. The review also ran the floorplan and
scan check and the four-state reset check on t2, a fresh global route of
t2 and of 1.3 by OpenROAD's own router, and counts of wire, density, clock
leaves and reset nets from the DEFs, and read sign-off's results of trial
t1. It did not run sign-off, detailed routing of the patches, the
equivalence check or the simulator on a patched netlist, shift mode beyond
the scan-data paths that the functional mode times, or the flow's own
global router on the spare layout. The following table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - S1
     - A used flop takes "the nearest core_clk leaf that clocks registers
       only", with no word on clock gates or room. In t2, 2,729 of the
       3,063 leaves lie below one of 245 clock gates, and 981 already hold
       eight sinks. The plan's 22.9 um median and 155.5 um largest reach
       count both kinds; a flop on a gated leaf loads only while that gate
       is open, whatever its own enable mux does, and a ninth sink breaks
       the fanout limit. Of the 1,838 register-only leaves with room, 1,772
       are gated. Only 66 are ungated; the nearest of them lies a median
       207.4 um, at the 95th percentile 581.9 um and at most 769.2 um from
       a spare flop, and 25 of the 113 spare flops have one within 100 um.
       In the north-east case the plan's rule picks a gated calibration
       leaf 17.5 um away, the ungated one with room is 66.0 um away; in the
       centre case the nearest ungated leaf (20.3 um) is full and the
       nearest with room is 183.2 um away. Any ungated clock net with room,
       at any level of the tree, lies a median 81.8 um and at most
       561.1 um away.
     - high
     - The plan requires an ungated net with room, or the gate's own leaf
       only where the change's enable implies that gate's enable; it gives
       the reach figures for that case and a remedy for the groups beyond
       a stated reach (a clock tap with the group's buffer, or more flops
       in groups near ungated nets with room).
     - spare check: per spare flop, the nearest ungated net with room and
       its distance; a worked change through the equivalence check
     - changed: the plan's rule and the spare map's nearest ungated nets
       with room, run r17; open for reach: 39 of the 113 spare flops have
       an ungated register leaf with room within 100 um (median 159.0 um,
       at most 757.4 um); listed in the release notes (Release 1.4,
       Limitations)
   * - S2
     - The plan says the added wire and pin slow the leaf's sinks and that
       the clock check holds the leaf in its window, without figures. In
       the centre case the flop on ``clknet_leaf_106_core_clk`` (drive-2
       buffer, 183 um away) adds 182 um of clock wire: the leaf's seven
       other sinks arrive 72.7 to 74.9 ps later at the slow corner (23.5 to
       25.3 ps at the fast corner), hold into them loses 91 to 102 ps at
       the slow corner and 27 to 29 ps at the fast corner (their worst
       from +0.217 to +0.188 ns), setup out of them loses 108 to 111 ps at
       the slow corner, and their clock slew at the typical corner rises
       from 116 to 175 ps on estimated wires (99 ps on the router's
       extraction before the change), over sign-off's 150 ps. The window
       (2.10 to 2.55 ns) would still pass at 2.37 ns. In the north-east
       case (66 um, the leaf's wire already passes the flop) the cost is
       6.6 to 7.0 ps and no change of slew.
     - moderate
     - The plan bounds the leaf's added wire by the sink slew at the typical
       corner and by the hold of the leaf's other sinks, and gives the cost
       per leaf buffer drive; the clock check of the changed layout holds
       the sink slew as well as the window.
     - clock check of a patched layout, sink slew at the typical corner
     - changed: the plan bounds a used flop's clock wire by the sink slew
       and the leaf's hold, which the clock check holds; open until a
       change is made
   * - S3
     - The plan's default scan step splices a used flop into the nearest
       chain by cutting one Q-to-SCD net, but the flop's SCE stays tied
       low, so it takes D, not SCD, in shift and breaks the chain. The
       spliced flop needs SCE on a scan-enable net with room: in the
       centre case the neighbour's net holds eight loads and the nearest
       with room is 24.8 um away. The floorplan and scan check then fails
       on the used spare ("2 spare flops on a chain", chains 2 and 14 at
       1,263 and 1,251 flops), while the same report prints "113, on no
       chain".
     - moderate
     - The plan moves SCE to a scan-enable net with room; the check takes a
       list of used spares and counts only the unused ones as spares.
     - floorplan and scan check on a patched layout with a spliced spare
     - fixed: the plan moves SCE; the floorplan and scan check takes the
       used spares (``--used-spares``) and fails on one off the chains,
       run r17
   * - S4
     - The plan says the change takes its leaf "from the spare map's list",
       but the spare map lists only each spare's place, orientation and
       tie net: no leaf, no reset net, no scan-enable net. The reset is
       hard to find by hand: 15,093 of the 18,996 registers hold RESET_B
       on tie-high trees and only 3,860 on the core reset and 39 on the APB
       reset, so the nearest register's reset net can be a tie-high tree
       (it is, for the calibration code registers of the north-east case).
       The nearest core reset net lies a median 226.6 um, at the 95th
       percentile 1,145 um and at most 1,594 um from a spare flop; 45 of
       113 have one within 100 um. A new register without reset needs
       RESET_B high, and the group has no tie-high cell.
     - moderate
     - The map lists per spare flop the nearest ungated clock nets, reset
       nets of each domain and scan-enable nets with room, with distances;
       the plan says how a register without reset is held (an inverter on
       the tie-low).
     - spare check with the map's new columns
     - fixed: the spare map lists, for each spare flop, the nearest clock,
       reset and scan-enable nets with room by domain; the plan holds
       RESET_B high by the group's inverter, run r17
   * - S5
     - The plan says the release record gives the spare layout's global
       route figures, but the stage's global route stores no markers and
       its report repeats 1.3's (212 markers, 259 tracks) in t2 and in the
       release build; the record of run r16 says no fresh global route was
       read. A fresh OpenROAD global route from placement, with the flow's
       layers and adjustments and three congestion passes, gives 13,159
       tracks over for 1.3 and 13,174 for t2, most of them over the SRAMs,
       where this router finds no capacity; in the areas of G7 t2 is not
       worse (passage 403 to 372, north-east gap 20 to 18, east channel
       217 to 207). These are not the flow's router's figures. Unbounded,
       the route had not ended after 50 min.
     - moderate
     - The record gives a fresh global route of 1.4 against 1.3 by the
       flow's router and the same method, by area, beside G7.
     - global route report of the spare layout
     - fixed: the flow's router routes both layouts globally afresh
       (``make spare-congestion``): 1.3 496 tracks over on 405 edges, 1.4
       164 on 154, the north-east gap 94 to 115, run r17
   * - S6
     - The plan says every cell keeps its place and the clock tree stays,
       and the record of run r16 that the stage routes only the tie nets.
       Cells are unchanged (0 moved), but detailed routing, which cleared
       991 first-pass markers, left 628 existing nets of t2 with other wire
       per layer than in 1.3 (386 with another length, +253 um in all), and
       31 clock nets with other segments (17 with another length, by up to
       2.3 um); sign-off counts 1,375 nets rerouted in t1, tie nets
       included. 1.3's sign-off parasitics therefore do not hold for 1.4.
       The release build's clock check passes with the register spread of
       1.3 (0.272 ns).
     - minor
     - Plan and record give the rerouted nets and say that 1.4's own
       extraction and clock check replace 1.3's; the stage reports the
       nets whose wiring changed.
     - stage report, sign-off of the spare layout
     - changed: plan, record r16 and the release notes (Release 1.4) give
       the rerouted nets; 1.4 is extracted anew by sign-off and passes the
       clock check, run r17
   * - S7
     - The plan's table gives the final densities, but its text names only
       the north-east gap (82.4 to 83.9%) as over the 82% bar of the placed
       regions. The centre (81.7 to 82.8%) and the south-west (79.9 to
       85.2%, six groups in 34,213 um2 of rows) now end over it too, the
       south-west by 3.2 points.
     - minor
     - The plan and the release notes (Release 1.4, Limitations) list all
       three regions beside G8, with the south-west's groups and their
       reason.
     - floorplan check of the final layout
     - changed: plan and release notes list all three regions; open with
       G8
   * - S8
     - The plan calls the tie nets short local nets on Metal2 and Metal3.
       Their 27,155 um take 10,929 um of Metal2, 12,979 um of Metal3,
       2,944 um of Metal4 and 303 um of Metal5; a net holds a median 36.5 um
       and at most 181.7 um (group g008, extent 244.6 um). By region:
       centre 17,808 um, north-east gap 3,677 um, east channel 1,402 um,
       passage none. Of the 212 gcells that G7's report marks, four hold
       spare cells: two in the gap hold one NOR2 and three tie cells of the
       calibration group g004 (over by 2 and 1), two in the east channel
       hold ten cells of g070 (over by 1 each); 116 um of tie wire lies in
       marked gcells.
     - minor
     - The plan gives these figures; g004 and g070 keep their cells out of
       the marked gcells, or the fresh global route of S5 shows no rise
       there.
     - spare check, global route of the spare layout
     - changed: the plan gives the figures; the flow's fresh global route
       finds the north-east gap 21 tracks higher and the east channel lower
       (S5); open with G7
   * - S9
     - The APB register file is a unit of focus, and 76 of its 165
       registers are on ``pclk`` (chain 15, 78 flops), but the plan gives a
       used flop a ``core_clk`` leaf only. The ten ``pclk`` leaves stand at
       the north edge (x 2,777 to 3,025 um), all ungated; two have room,
       63.7 um from group g000's flop and 51.3 um from g060's.
     - minor
     - The plan covers a ``pclk`` register: its leaves, the APB reset and
       chain 15.
     - spare check, map's ``pclk`` columns
     - fixed: the plan covers ``pclk``; the spare map lists the nearest
       ``pclk`` net and APB reset net with room, run r17
   * - S10
     - The plan's change routes each source net to the group and times
       nothing else. In the north-east case the nearest complete group
       (g109) lies 123.0 um from the code registers, so each of the nine
       source nets gains 81 to 143 um (1,033 um in all) and the worst
       existing paths from those registers lose 139 to 207 ps of setup at
       the slow corner; in the centre case the eight control registers and
       the enable lose 85 to 168 ps, the worst falling from +0.668 to
       +0.532 ns.
     - minor
     - The stage times the existing paths through each source net and
       buffers a source net with a spare where the loss exceeds a stated
       margin.
     - timing of a patched layout
     - changed: the plan's metal-only stage times the source nets' paths
       and buffers a branch under 0.1 ns; open until the stage is built
   * - S11
     - Plan figures that differ from the plan's own report or from the
       DEF: the 95th-percentile reach to a leaf by the plan's selection is
       78.5 um, not 68.5 um; the median group extent is 74.7 um, not
       72.5 um; the groups by region add to 112 of 113 (one lies outside
       every region); 1.3 holds 81,515 fill cells, not 81,516.
     - minor
     - Figures corrected.
     - document change only
     - fixed in the plan

The review found the following right. Both patches took all 13 of their
cells from one group (g109 and g005), the cells 5 to 31 um from their
flop, with 208 and 277 um of new wire, and met timing with room: setup
+5.265 and +5.242 ns at the slow corner, hold +0.258 and +0.273 ns at the
fast corner (the flop's own Q to its enable mux), recovery +4.578 and
+2.215 ns, removal +0.999 and +1.796 ns, and the design's worst setup and
hold unchanged (+0.259 ns at the slow corner, +0.080 ns at the fast corner
on t2's extraction). The plan's bars hold: every one of the 18,996 registers
lies within 199.9 um of a complete group (95th percentile 175.5 um, median
114.5 um) and the spares take 33,214 um2, 1.56% of the cell area. The
library gives 3.77 nW of leakage a group at the typical corner, 0.43 uW in
all, as the plan says. Every spare input sits on a tie cell of its group,
678 tie nets with at most eight loads (499 with eight), the spare flops'
clock, reset and scan pins are tied low and off every clock net, and the
floorplan and scan check passes t2 with the 16 chains of 1.3 and 113
spares on none. The reset check passes t2's netlist (1,500 core and 676
``pclk`` samples, six transfers); the spares' outputs are open and each
spare flop is held in reset. Sign-off of trial t1 passed 20 checks, among
them the equivalence check (18,996 of 18,996 registers, 69 of 69 outputs),
structure, the fanout limit and frozen placement, with setup +0.303 ns
(1.3: +0.296 ns), hold +0.049 ns (1.3: +0.050 ns), 70.969 mW (1.3:
70.949 mW) and 0.884 mV of static IR drop (1.3: 0.88 mV). Only fill cells
gave way (3,683 out, 861 back); 1.3 holds no decoupling cells. With SCE
moved onto a scan-enable net, the spliced scan paths of both patches hold
+0.157 to +0.276 ns at the fast corner.

Revision 1.5 review
===================

The revision 1.5 change plan was reviewed on its built change: the patched
RTL, the final layout and netlist of 1.5 against those of 1.4, the stage's
reports, sign-off's bench, logic and timing results of 1.5 and its timing
results of 1.4, and the project's own checks of the changed layout (clock
check by group, equivalence, reset and scan checks, mask change list and
slack through the changed nets). The review evaluated the patched netlist
in a scratch script with the library's cell functions: the CTRL select
over all 4,096 values of the core half's address copy, the write enable and
the alpha input of the output register, the map decode of the ``pclk``
half over all 4,096 addresses in every state of its six control inputs
(the same script flags 0x00C as out of map on 1.4's netlist), and the read
data at 0x00C and elsewhere in 200 random states each. It simulated the
eight patch cells and one bit of the output register with the kit's
Verilog models in Icarus, with the tapped 1.4 nets driven by the functions
found on the netlist, and saw that simulation fail on a mutant that feeds
the alpha gate from the flop's D. It ran the four-state reset check and the
scan shift check on 1.5's final netlist, OpenSTA on sign-off's databases
and parasitics of 1.5 and 1.4 (slow corner for setup and fast corner for
hold, mode ``func``, one corner per session), a fresh global route by the
flow's router with the method of design review S5, and the reach of the
spare groups with the stage's access list. It did not run sign-off, a
gate-level simulation of the whole netlist, the typical corner in its own
sessions, shift mode beyond sign-off's scan-data figures, or the stage
with another mapping.

The following cases pass.

* A write of ``BLANK`` in mid-line and across a field start gives the
  interface specification's beat in both directions (Overlay blanking). In
  the netlist the D of ``m_ov_tdata[7:0]`` is ``framing_2[2]`` and alpha and
  not ``blank_q``, with no field or line term, and ``blank_q`` changes only
  at the edge at which a write of exactly 0x00C lands (``perform_q`` and
  ``core_write_q``). The gate-level simulation found the old alpha on the
  beat presented from L and the new one from L + 1 for writes of 1 and 0,
  no change on a write of the held value or on writes to the other 1,023
  word addresses and 0x00D, and ``blank_q`` cleared by the core reset. The
  long ``+test=blank`` run checked 522,240 beats with no mismatch.
  Sign-off's equivalence checks pass against the resynthesized netlist
  (18,997 registers) and against the RTL (18,995 registers), with 69 of 69
  outputs each and ``scan_en`` and ``scan_mode`` at 0, and the project's
  equivalence check gives the same verdict.
* The flop's RESET_B lies on ``net15725``, eleven buffers after the core
  reset synchronizer's scan mux, which selects ``second_stage`` in mode
  ``func``, and no term of ``presetn`` reaches that reset. The bench's APB
  reset with ``BLANK`` set and its core reset with ``BLANK`` set both pass,
  with ``CTRL`` read right after each.
* The map decode gives exactly the new map. While the core is ready and no
  acknowledge is pending, the 324 mapped addresses take the access and the
  3,772 others end with ``apb_pslverr``, and while the synchronized core
  reset holds, all 4,096 end with ``apb_pslverr``. ``apb_paddr[2]`` has
  left the decode, as the new map needs.
* The read data at 0x00C is ``blank_q`` in bit 0 and zero above, and
  equals 1.4's read data at the other addresses sampled.
* The scan shift check traces and shifts 16 chains with chain 14 at 1,251
  flops, and the new links hold +0.232 ns into the flop and +0.440 ns out of
  it in shift mode at the fast corner. The four-state reset check passes
  1.5's netlist (1,500 core and 676 ``pclk`` samples, six transfers).
* The leaf ``clknet_leaf_291_core_clk`` holds six sinks, with a sink slew
  of 91.5 ps at the typical corner against the 150 ps bar, and the clock
  check by group passes. Its five other sinks arrive 36 ps later at the
  slow corner and 13 ps later at the fast corner, and their worst hold
  falls from +0.191 to +0.176 ns.
* The new paths meet timing at 8.0 ns. The worst setup through the change is
  +0.275 ns (see B1), ``blank_q`` to the output register holds +4.734 ns,
  the flop's D keeps +0.260 ns of hold and its reset +4.72 ns of recovery,
  and the design's worst hold is 1.4's (+0.050 ns). The worst hold through a
  changed net is +0.155 ns on the input path of ``apb_paddr[2]``, which
  lost a load (1.4: +0.162 ns).
* Sign-off finds no change in the frozen layers, ports, pins or outline, no
  antenna violation, and no short, open or rule violation on the whole die.
  The mask change list shows every base layer and Metal1 the same.
* The changed nets hold 6,034 um of wire against 2,707 um in 1.4, almost all
  of it in the north-east gap. On a like footing (B5) the fresh global
  route finds 123 tracks over in the north-east gap against 122 for 1.4.

The following table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - B1
     - The spare plan maps a cone from the group of its register outward
       (Darling-OXI spare-cell plan, Metal-only change), but the stage
       anchors each cell on its own 1.4 nets and takes the cells in patch
       order, so the patch spreads over seven groups. The select path runs
       from g004 through g043, g109 and g060 to the flop in g000, with
       1,810 um of wire on its four nets, and three of its drive-1 spares
       slew 1.33, 1.46 and 1.03 ns at the slow corner. The path from
       ``u_apb.core_address_q[10]`` to the flop's D becomes the design's
       worst setup path at +0.275 ns (1.4: +0.302 ns on an SRAM read), and
       the spares take 5.49 ns of its 7.14 ns. The read mux in g076 makes
       ``blank_q`` 899 um long, 0.20 pF on the flop's Q. Group g000 holds
       open NOR2, NAND2 and inverter spares for the whole select path.
     - moderate
     - The mapping starts at the flop's group and weighs the patch's own
       nets, so that the select path and the enable mux sit by the flop,
       and the stage fails where a path through the change keeps less than
       1.4's worst setup.
     - the stage with the new mapping, slack through the changed nets and
       sign-off timing
     - fixed: the flop's cone takes the flop's group (all of it in g000), the
       write path keeps +2.136 ns and the worst path through the change +0.636
       ns, the design's worst setup is 1.4's +0.302 ns, and the slack table
       fails below +0.1 ns through the change (the plan's buffer rule); record
       r18, run r19
   * - B2
     - The reach of the spare plan counts the 177 shut-in spare outputs as
       free. With them left out, as the next change must leave them, 67 of
       the 113 groups still hold a usable spare of every type (not 112), the
       farthest register lies 517.9 um from such a group (not 251.6 um) and
       3,751 registers lie beyond the 200 um bar (not 68). 22 of the 113
       spare flops are shut in. No shut verdict has been tried against the
       router, so the count may be high.
     - moderate
     - The spare check reads the access list and reports the reach both
       ways, and the plan gives both figures. A sample of shut outputs is
       routed in the scratch session to measure how many the router can
       reach, and the spare plan says whether a change may move a blocking
       wire.
     - spare check with the access list, scratch route of shut outputs
     - changed: the spare check takes the access list, counts shut-in spares
       as not free, and the spare map marks them; the figures are in the plan
       and the release notes (Release 1.4 and Release 1.5, Limitations).
       The route of shut outputs in a scratch session is open
   * - B3
     - The stage's own routing evidence covers only its scratch session.
       Its DRC report cannot see the 106,691 nets left out of the session,
       the session does not check that the changed wiring stays inside the
       window, and the splice check compares text only. The congestion
       report in the build dates from an earlier mapping (it names
       ``spare_g004_tielo_5_lo``, which this change does not touch) because
       the route of this build wrote none. In this build every changed wire
       lies inside the window and sign-off's routing check is clean, so
       nothing failed.
     - minor
     - The session fails if a changed net's wire leaves the window, and the
       congestion report is removed before the route and always written.
     - a run with the window shrunk until a wire leaves it, seen to fail once
     - fixed: the stage fails when a changed net's wire leaves the window
       (seen to fail on a window cut to x 2900 um), and the congestion report
       is removed before the route and written when the router writes none
   * - B4
     - The 1.4 nets that gain a branch are routed whole again rather than
       extended. Of their 1.4 wire pieces, ``clknet_leaf_291_core_clk``
       keeps 21 of 49, ``net15725`` 9 of 45, ``_0738_`` 13 of 70 and
       ``net36113`` 1 of 79, and ``net36113`` still runs on to the inverter
       ``remap36133``, whose output drives nothing. The leaf's sink slew
       rises from 104 to 145 ps at the slow corner, recovery on the core
       reset tree falls from +1.476 to +1.421 ns, and existing paths lose up
       to 0.86 ns (``u_apb._0327_`` from +1.501 to +0.646 ns, ``net36113``
       from +2.787 to +1.660 ns, ``_0019_`` from +1.078 to +0.887 ns). All
       pass.
     - minor
     - The session holds a tapped net's 1.4 wiring and routes only its new
       branch, and the splice report gives per changed net the pieces kept
       and the wire added. The inverter's input moves to a tie net.
     - splice report, clock check against 1.4's arrivals
     - open, listed in the plan and the release notes (Release 1.5,
       Limitations)
   * - B5
     - 1.5's database is read back from DEF, and the flow's router sees it
       differently from 1.4's own database. A fresh global route finds 164
       tracks over on 154 edges in 1.4's database, 859 on 630 in 1.4's
       final DEF read back the same way (708 in the east channel against
       15), and 799 on 623 in 1.5's. Obstructions, blockages and
       non-default rules are the same in 1.4's two databases. A G7 figure
       of 1.5 set beside the 164 tracks of the release notes (Release 1.4,
       Against release 1.3) would read as a fivefold rise.
     - minor
     - Find what the DEF does not carry and restore it in the stage's
       database, or build that database from 1.4's. Until then, G7 figures
       of 1.5 are compared with 1.4's DEF read back.
     - fresh global route of 1.4's database and of its DEF read back,
       equal within a few tracks
     - changed: make blank-congestion compares 1.5 with 1.4's DEF read back
       (window of the change: 133 tracks over against 132); what the DEF does
       not carry is open
   * - B6
     - No bench case lands a ``BLANK`` write at the edge that presents the
       first beat of an output field. The blank case lands writes two
       cycles after an input start and in mid-line on rows 10, 538, 539 and
       1, so pixel (0, 0) is never the first beat with a new value, and
       that boundary is met by reasoning over the netlist only.
     - minor
     - The blank case adds writes whose first new beat is pixel (0, 0) of
       the second field, of 1 and of 0.
     - ``+test=blank``
     - fixed: ``+test=field_change`` lands a write of 1 whose first
       blanked beat is pixel (0, 0) of its second field and a write of 0
       whose first live beat is pixel (0, 0) of its third, with pixel
       (959, 539) before each checked for the old value; the bench fails on
       exactly those four beats when their expected alpha is swapped. A
       ``BLANK`` one edge early shows only in the mid-line cases, since no
       beat is presented at edge L + 1 at a field start
   * - B7
     - Plan figures that differ from the build. The changed nets are 22
       that gain or lose a pin or are new, not 19, with the 7 tie nets
       making 29. The SCD distance of 22.3 um is to the next flop
       ``u_apb.core_address_q[0]``, while ``_0146_`` comes from
       ``u_apb.core_address_q[10]`` on ``clknet_leaf_289_core_clk``, so the
       new link crosses two leaves.
     - minor
     - Figures corrected.
     - document change only
     - fixed: the plan gives 28 changed nets (8 new, 14 of 1.4, 6 tie nets)
       for the release mapping and the chain link across leaves 289 and 291

The review worked on the stage's first routed mapping (trial b4 of record
r18), whose write cone spread over five groups. After
B1 the cone moved into g000; the stage, sign-off's timing and logic checks,
the slack through the changed nets and the project's own checks were run
again on that mapping, which is release 1.5's (run r19). The figures in the
rows above are the reviewed build's where a row says so.

Revision 1.6 review
===================

The plan of the memory test (Darling-OXI revision 1.6 memory test plan)
and its part of the interface specification (Darling-OXI interface
specification, Memory test) were reviewed against the new RTL
modules, the RTL patch and the trial layout t4 of commit 1b08e88, whose
final DEF, netlist and extraction come from the spare stage. The review
simulated the patched RTL in a scratch bench with copies of the kit's SRAM
models, into which stuck-at, transition, address decoder and coupling
faults were planted, and set each result against a separate model of the
specification's algorithm. It ran static timing analysis of the trial's
final DEF with the flow's extraction and the kit's Liberty, at the slow
corner for setup and the fast corner for hold, with the grade's clocks,
uncertainty, derates and case settings but without the port budgets, and
shift mode at the fast corner. It ran the floorplan check with the memory
test option on the placed and final DEFs, read the routing stage's
congestion report and logs, estimated the test's power from the Liberty
energies and its static drop by a power-grid analysis of the final DEF, and
compared the read-data nets with release 1.5's extraction. It did not run
sign-off, the typical corner's timing beyond the clock pins' slew, a fresh
global route by the method of design review S5, the four-state reset check,
the scan shift check or a gate-level simulation.

The following cases pass.

* A fault-free test lands its ``START`` write at edge L and drops ``BUSY``
  at L + 40,974 with ``MBIST_STATUS`` 0xE, ``MBIST_FAIL`` 0 and
  ``MBIST_FIRST`` 0. ``A_BIST_EN`` of NB0 is high from L + 4 to L + 40,971,
  and NB0 makes exactly 40,960 test accesses. The schedule of the RTL is the
  plan's pipeline table edge for edge.
* Every planted fault gave the fail bit, the first address and the edge at
  which ``VALID`` rose (L + 10 + s for the first failing slot s) that the
  separate model predicts. The following table lists them.

  ======================================================== ============ ================ =============
  Fault                                                    ``FAIL``     ``FIRST``        ``VALID`` at
  ======================================================== ============ ================ =============
  NB1 word 517 bit 37 stuck at 1                           0x0002       0x8001_0205      L + 2,072
  G3 word 0 bit 0 stuck at 0                               0x0040       0x8006_0000      L + 3,086
  R2 word 1,023 bit 63 fails to rise                       0x0200       0x8009_03FF      L + 5,132
  line store word 300 bit 5 fails to fall                  0x1800       0x800B_012C      L + 6,580
  G1 word 100 decoded as word 612                          0x0010       0x8004_0264      L + 2,262
  R0 bit 10, a rise in word 200 forces word 201 to 0       0x0080       0x8007_00C9      L + 8,826
  G0 bit 3, a fall in word 801 inverts word 800            0x0008       0x8003_0320      L + 5,580
  NB0 word 10, a rise of bit 4 forces bit 5 to 0           0x0001       0x8000_000A      L + 3,106
  NB2 word 10, a rise of bit 4 forces bit 5 to 1           0x0004       0x8002_000A      L + 13,346
  G2 word 33, a rise of bit 0 inverts bit 8                0x0020       0x8005_0021      L + 3,152
  line store port B write data bit 7 stuck at 1            0x1000       0x800B_1000      L + 21,518
  line store port A write data bit 7 stuck at 0            0x0800       0x800B_0000      L + 3,086
  word 64 bit 1 stuck at 1 in G2 and in NB2, same cycle    0x0024       0x8002_0040      L + 1,166
  ======================================================== ============ ================ =============

  A rise of bit 0 that forces bit 8 of one word to 1 (R3) passes the test,
  as the plan's limitations say.
* The core reset asserted 1.7 ns after edge L + 20,000 took ``A_BIST_EN`` of
  NB0 and of the line store low at once, and every memory test register
  read 0 after it with the overlay hold cleared. ``presetn`` asserted at
  L + 20,000 left the test running to ``BUSY`` falling at L + 40,974 with
  the NB1 fault found as above. A read of ``MBIST_STATUS`` in the first
  ``pclk`` cycle after the core reset ended with ``apb_pslverr`` at five
  release phases 8 ns apart, and one in the first ``pclk`` cycle after
  ``presetn`` completed with 0x9. A second ``START`` in mid-test changed
  nothing (``MBIST_STATUS`` 0x9), and reads issued at L + 2,073 returned
  the NB1 failure recorded at L + 2,072. A ``START`` that lands at the edge
  at which ``BUSY`` falls is ignored, because the start term is gated by
  ``busy_q``, which is still 1 before that edge.
* A start in mid-line, with a clean field start and the grid of 960-beat
  lines on both streams, cut the overlay line after 366 beats without its
  ``tlast``. The last valid beat was presented at edge L, and the test
  ended at L + 40,974 with ``PASS``.
* Every test clock pin is on its macro's functional clock net (twelve
  SRAM clock buffer nets), with a slew of 39 to 53 ps at the typical
  corner, and the SRAM lead at placement is 0.615 to 0.826 ns. The
  following table gives the worst slack of each hop of the test in the
  final layout.

  ================================== ============= ============
  Hop                                Setup, slow   Hold, fast
  ================================== ============= ============
  Sequencer to centre command stage  +5.45 ns      +0.44 ns
  Centre to group command stages     +4.78 ns      +0.35 ns
  Group command stages to collars    +1.02 ns      +0.17 ns
  Collar registers to SRAM test pins +4.65 ns      +0.07 ns
  SRAM read data to read-data flops  +0.26 ns      +2.18 ns
  Read-data flops to collar fail     +0.66 ns      +0.57 ns
  Collar fail to group result stages +4.85 ns      +0.19 ns
  Group to centre result stage       +2.23 ns      +0.27 ns
  Centre result stage to sequencer   +2.70 ns      +0.70 ns
  Collars to capture clock gates     +4.51 ns      +0.43 ns
  ================================== ============= ============

  Hold at the test pins is +0.21 ns at the slow corner. The farthest
  memory, NB0, gets its command over 1,746, 685 and 1,090 um with two
  stages between the sequencer and its collar.
* The 16 chains hold all 20,163 flops, the 1,166 new ones among them, with
  1,339 flops on each ``core_clk`` chain and 78 on the ``pclk`` chain. In
  shift mode at the fast corner the scan inputs of the new flops keep
  +0.083 ns of hold.
* From the Liberty at the typical corner a band SRAM draws 12.67 mW in the
  test and the line store 6.70 mW, 146.1 mW in all, as the plan says. A
  power-grid analysis of the final DEF, fed at the TopMetal1 straps, with
  the power of every cell from static power analysis and every clock gate
  open (268 mW in all, 122 mW of it in the SRAMs), gives a worst static
  drop of 1.80 mV on VDD and 2.41 mV on VSS (0.15% and 0.20%), at clock
  buffers of the search window in the centre, and 0.09 to 0.40 mV at the
  SRAMs. That is within the plan's 0.2%. The SRAMs' own power could not
  be set in that analysis (ten times the figure changed nothing), so it
  does not show the drop with the test's 146.1 mW in the SRAMs, 24 mW more
  than it took.
* The routing stage's first global route leaves 55 gcell edges over the
  adjusted capacity by 69 tracks, and its repairs 102 edges over by 120
  tracks (trial t3: 118, release 1.3: 259, design review G7). 52 of the 91
  gcells that the congestion report marks lie in the passage of G7, eight
  of them holding two result nets of the sequencer over by one or two
  tracks, and detailed routing ends with no marker.

The following table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - M1
     - The plan puts the compare and the sticky fail flag in the collar
       beside each SRAM, but the placement rules hold only the registers
       at the test pins. In t4 the compare cells of ten of the eleven band
       collars lie 448 to 795 um (centres) from their read-data flops (G0's
       66 um) and the fail registers 324 to 980 um, drawn towards the
       result stages, so the 64 read-data bits of each SRAM cross the
       channel instead of one fail bit and ten address bits. The net
       ``u_green_band.g_sram[3].captured_q[33]`` runs from its flop at
       (409.0, 1587.6) um to the compare at (1026.7, 1636.7) um and holds
       0.309 pF of wire against
       0.109 pF in release 1.5, so the flop's Q carries 0.32 pF over its
       0.30 pF limit at the slow corner. The read-data to compare paths
       keep +0.66 ns, where the plan says they need nothing. Six gcells
       that the congestion report marks by the west and east pairs hold
       collar nets.
     - moderate
     - The placement rules hold each collar's compare cone and its fail
       and first address registers beside the read-data flops, found by
       query from ``captured_q`` (``stored_q``). The floorplan check
       measures the fail registers' distance from the read-data flops
       against the collar bar.
     - floorplan check with the fail registers, seen to fail on t4 (R3 at
       980 um), electrical check of the final layout
     - changed: repair keeps 30% under the slew and capacitance limits
       (trial t5), which cleared sign-off's electrical check (19 of 19,
       run r21); holding the compare registers at the read-data pins was
       tried in t6 and dropped (the line store's filled the south-west
       strip to 98.3%); the floorplan check reports the compare registers,
       143 to 1,140 um from their SRAMs; listed in the plan
   * - M2
     - The plan's hop budget (0.5 ns a millimetre, 2,500 um bar) counts
       wire and repeaters, but the group command hop ends in the collar's
       background logic, which is placed along the wire with drive-1
       cells. The path from ``u_mbist_west_command.data_out[0]`` to
       ``u_nb_band.g_sram[0].u_collar.write_class_q[3]`` covers a 1,090 um
       hop in 6.07 ns at the slow corner (``rebuffer9615`` drives 0.186 pF
       in 1.04 ns, the collar's XOR2 ``_189_`` 0.077 pF in 1.32 ns) and
       keeps +1.02 ns in the final layout. At the routing stage, before
       the last repair, the same hop missed by 0.52 ns (0.62 ns in this
       review's analysis) with 3.04 ns of slew on
       ``u_nb_band.g_sram[0].u_collar._187_/Y`` against its 2.51 ns limit.
     - moderate
     - The placement rules hold the fan-in cone of ``write_class_q`` beside
       the collar registers, so that a register or a sized buffer drives
       the long wire. The plan derives the hop budget from a routed path
       that includes the collar's logic, and the floorplan check measures
       the hop to the first cell of that cone.
     - slack of the group command hops at the routing stage before the
       last repair, floorplan check
     - open: no rule added; every path of the final layout meets setup by
       +0.278 ns or more at the slow corner (run r21)
   * - M3
     - ``A_BIST_EN`` and ``B_BIST_EN`` have no timing arc, and nothing in the
       constraints checks them. In t4 they reach the macros 0.70 to 1.46 ns
       after the SRAM clock at the slow corner and 0.28 to 0.62 ns after it
       at the fast corner, inside the Liberty's hold range of the
       functional pins (``A_ADDR`` 0.31 to 1.38 ns slow, 0.03 to 0.64 ns
       fast). In the start in mid-line the line store's ``A_MEN`` and
       ``B_MEN`` were high at L + 4, when ``BIST_EN`` rises, and at
       L + 40,971, when it falls, so the selection changes inside the hold
       window of a functional read and write. The plan's statement that it
       settles with no access pending holds for the test pins only. The
       test's result is not at stake, because element 1 rewrites every
       word before the first read, but the macro's behaviour in that
       window is not given.
     - moderate
     - ``BIST_EN`` is launched from a falling-edge register, so that it
       changes near the middle of the cycle, and a data check against
       ``A_CLK`` (``B_CLK``) with the functional pins' setup and hold, or a
       testbench assertion, covers it. The plan states the case of a start
       while video runs.
     - static timing of the data check at both corners, the bench's start
       in mid-line
     - open: the plan's limitations state the case; no falling-edge
       launch or data check
   * - M4
     - The line store runs only the solid background and the checkerboard
       of bit 0, so two of its bits whose indices agree in bit 0 always
       take equal values, 240 of its 496 pairs. A planted coupling in which
       a rise of bit 2 forces bit 4 of word 700 to 1 passed the test
       (``MBIST_FAIL`` 0). The plan's table claims every pair that differs
       in bit 0, 1 or 2, and its limitations name only pairs that agree in
       bits 0 to 2.
     - minor
     - The passes written on port B use the backgrounds of bit pairs and
       fours (B = i[1] xor a[0] and i[2] xor a[0]), which still write both
       values on every bit through port B. Otherwise the plan and the
       specification state the line store's coverage.
     - simulation with that coupling in the line store, seen passing
       before the change
     - changed: the plan and the specification state the line store's
       coverage, the passes are not changed; the fault bench keeps the
       line store coupling between bits 0 and 2 as an expected escape
   * - M5
     - The plan says a bit mask input that blocks its bit's write is
       detected, but the test writes through ``A_BIST_BM``, and the macro
       selects every input, the clock among them, by ``BIST_EN``. A
       functional ``A_BM`` bit stuck low, or a fault on the functional
       leg of ``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN`` or ``A_REN`` (and
       port B's of the line store), is never exercised. The test covers the
       array, the test inputs and the read data with the read-data
       registers.
     - minor
     - The plan's bit mask section and limitations, and the integration
       notes, state which inputs the test covers.
     - document change only
     - fixed: the plan's bit mask section and limitations, and the
       integration notes
   * - M6
     - The specification gives no edge for each access. "Within 16 cycles
       of its failing read" and the edge at which ``MBIST_FIRST`` becomes
       valid cannot be checked from it, since the edge of the access in
       slot s at the macro (L + 5 + s, the first at L + 9) and of its result
       (L + 10 + s) are in the plan alone. ``MBIST_FAIL`` bit 12 is named
       port B, but every read is on port A. A cell fault of the line store
       sets bits 11 and 12 (0x1800 for the word 300 fault above), and bit
       12 alone points at port B's write path.
     - minor
     - The specification gives the edge of the access in slot s and of its
       result, and says what bits 11 and 12 set together and bit 12 alone
       mean.
     - the bench's fault cases check ``VALID`` at L + 10 + s
     - fixed: the specification gives access k at edge L + 9 + k, its
       result at L + 14 + k, and bits 11 and 12
   * - M7
     - Both macros' Liberty gives an access's energy on ``A_CLK``
       (``B_CLK``) by the functional enables and on the test clock pins by
       the test enables, and both clock pins toggle every cycle. While
       video runs during a test the functional enables stay active (the
       line store's at every edge seen around L + 4 and L + 40,971 in the
       start in mid-line), so a power run on that activity counts a second
       access, 48.3 to 61.9 pJ a cycle on the line store and 91.8 to
       118.1 pJ on a band SRAM, that the macro does not make. The trial's
       bench has no memory test run yet, and the power configuration takes
       that run as its workload.
     - minor
     - The test's power is taken from a run without video, or with the
       functional enables low, and the release notes say so beside the
       analytic 146.1 mW of the SRAMs.
     - power check on the bench's memory test run
     - open: the power check on the bench's test run, in which video goes
       on, gives the SRAMs 140.0 mW, within the analytic 146.1 mW, so no
       second access shows (run r21's layout); no run without video was
       made, and the release notes say so
   * - M8
     - The plan gives no region densities. Placed, t4's centre, south-west
       and north-east regions are 82.9%, 82.4% and 82.4% full, over the 82%
       bar (listed as misses), and final 86.8%, 88.1% and 86.8%, against
       81.7%, 79.9% and 82.4% in release 1.3 (G8) and 82.8%, 85.2% and
       83.9% in release 1.4 (S7).
     - minor
     - The plan gives the placed and final densities beside G8 and S7 with
       their cause.
     - floorplan check of the placed and final layouts
     - fixed: the plan's section Region densities, placed and final,
       with 1.3's
   * - M9
     - Plan figure that differs from the design: a band SRAM gains 78 test
       signal wires (``A_BIST_EN``, ``MEN``, ``WEN``, ``REN``, ten address
       and 64 data bits), not 79.
     - minor
     - Figure corrected.
     - document change only
     - fixed: 78 in the plan

Revision 1.7 review
===================

The power plan of revision 1.7 (Darling-OXI revision 1.7 power plan, as of
commit 9055615), its clock gates in the RTL patch of commit 996de19 and the
clock gate benches (Darling-OXI revision 1.7 clock gate benches) were
reviewed against release 1.6's RTL and the interface specification
(Darling-OXI interface specification, Registers, Memory test and Resets).
The layout under review is L1, the revision's first layout with the new
gates (final DEF sha256 9279721e..., built from the synthesized netlist of
the patched RTL, before the spare stage). Sign-off's parasitics of L1 and
its power, slack and electrical checks were read from a sign-off run on the
same DEF, which passed all three. A later layout, L2 (final DEF sha256
5e1de6c0...), was only spot-checked with the flow's own extraction, since
sign-off's parasitics of it did not exist.

The review ran the following, on copies in a scratch folder.

* The committed lock-step comparison, rebuilt from release 1.6's patched
  RTL and revision 1.7's, over the 16 locked runs and eight review runs of
  the locked testbench's case format: ``rv_idle`` and ``rv_close``, which
  the case generator's model also checks, and six random stress runs
  judged by the lock-step alone (``rv_stress0`` to ``rv_stress5``).
* The gate checks over the same runs, and each of the 64 new enables held
  at 1 in turn by a ``force`` in a bound module.
* Four-state simulation of the 16 locked runs on 1.7's RTL and on L1's
  final netlist with the kit's cell models, with a bound check for unknown
  values at every output port and every new enable, seen to fail on a copy
  whose overlay register had lost its reset.
* Two-state simulation with random initial values of the locked ``resets``
  run, seeds 1 to 16, on 1.7's RTL, on 1.6's RTL and on L1's final netlist,
  in the simulator and in Verilator.
* Static timing of every new enable with OpenROAD on L1's netlist with
  sign-off's parasitics, the grade's functional constraints with the port
  budgets, 5% OCV and 270 ps of uncertainty, setup at the slow corner and
  hold at the fast corner, and the same on L2 with the flow's extraction.
* The scan shift check's marker testbench on L1's final netlist, in four
  states.
* The flow's clock check by group (the clock tables of both modes and the
  three corners, set against the grade's clock targets) on L1 with
  sign-off's parasitics, and at the slow corner on L1 and L2 with the
  flow's extraction.
* A comparison of sign-off's per-instance power of run r21 and of L1, flop
  by flop behind each new gate.

The review did not run sign-off itself, the fault bench's 40 cases, the
unit bench, coverage, mutants, the equivalence check, a gate-level
simulation with timing, or any check on the spare stage's final layout. No
power, timing or clock figure of L2 on sign-off's parasitics exists.

The following cases pass.

* Every locked run and every review run from the testbench's initial
  values passes the lock-step, with 4,131,680 port samples in
  ``test=motion``, and the gate checks pass in all of them with every check
  judged. ``rv_idle`` leaves the design with no video and no test for
  15,000 to 20,000 cycles at a time and then reads ``CTRL``, ``STATUS``,
  ``MOTION``, ``THRESHOLD`` and the four memory test registers, applies the
  APB reset alone, the core reset alone and both, starts a field at the
  first edge that the ingress takes after a core reset, starts a memory
  test after 20,000 idle cycles, and lands a second ``START`` at edge
  240,179, one edge after ``BUSY`` fell at 240,178, in the first cycle in
  which the sequencer's gate would be shut. It starts a second full test,
  as the specification's event table says. The model's expected overlay
  and register values hold throughout.
* ``rv_close`` lands 27 ``THRESHOLD`` writes from three edges before to
  two edges after a block's flag write, where the colour map's arrival
  gate opens and closes, nine ``CTRL`` writes from one edge before to three
  after the last beat of an overlay row, where the output gates close, and
  a second ``START`` placed as in ``rv_idle``. The six stress runs (2,412,000 cycles) hold 65
  fields with gaps of 0 to 30,000 cycles, 120 core resets, 109 APB resets
  (some in mid-test and mid-field), 63 ``START`` writes, 261 other register
  writes and 288 register reads at random edges. No port and no exactly
  gated register differs from release 1.6 in any cycle.
* The first command at a shut collar opens it in the cycle it arrives,
  since the collar's enable takes the command's control bits from the group
  stage's output register, and the register that loads the command sees
  the edge at the end of that cycle.
* The green and the ratio band take the same ``ratio_read``, frame phase
  and reset, so their ``ratio_c_q`` are the same register function, and the
  ratio band's return register may open on the green band's flag. A
  collar's failing address loads only at the edge at which its fail flag
  rises, so a result stage that loads only when a flag changes keeps the
  lowest failure.
* In four states neither 1.7's RTL nor L1's final netlist shows an unknown
  value at any output port after the resets in any of the 16 locked runs
  (from 8,007 cycles in ``test=apb`` to 2,951,138 in ``test=motion``), and
  no new enable of the RTL is ever unknown after the core reset.
* Every new enable meets setup and hold in L1. The gate's clock arrives
  0.36 to 0.48 ns before its flops where that was measured. The following
  table gives the worst slack of each group of enables.

  ========================================= ===== ============= ============ =============
  Enables                                   Gates Setup, slow   Hold, fast   Setup in L2
  ========================================= ===== ============= ============ =============
  Sequencer (``START`` decode)                  1 +1.883 ns     +0.663 ns    +3.167 ns
  White-light input (``s_wl_tvalid``)           1 +1.992 ns     +0.429 ns    +2.164 ns
  Collars                                      12 +2.295 ns     +0.497 ns    +2.920 ns
  Band pins, vector fields                     12 +2.546 ns     +0.465 ns    +2.506 ns
  Colour map, overlay                           3 +3.030 ns     +0.540 ns    +3.728 ns
  Ratio path, calibration, pixel bus            8 +3.176 ns     +0.348 ns    +3.546 ns
  Result stages (centre compare)                6 +3.223 ns     +0.379 ns    +4.289 ns
  Smoother                                      2 +3.284 ns     +0.433 ns    +3.207 ns
  Command stages                                6 +3.351 ns     +0.473 ns    +4.170 ns
  Ingress rows, white-light log                 2 +4.043 ns     +0.531 ns    +4.007 ns
  Registers                                     2 +4.760 ns     +0.625 ns    +4.822 ns
  Return buses (green flag across the die)      3 +4.964 ns     +0.436 ns    +5.246 ns
  Search                                        6 +5.143 ns     +0.288 ns    +5.430 ns
  ========================================= ===== ============= ============ =============

  The whole design keeps +0.42 ns of setup and +0.03 ns of hold in this
  analysis, as sign-off's slack check of L1 reads (+0.418 and +0.034 ns).
* The 16 chains of L1 shift the marker through all 20,163 flops, the 2,512
  behind the new gates among them, each marker out after exactly its chain
  length, so ``scan_en`` opens every new gate in shift.
* Each of the 64 enables held at 1 fails the gate checks in ``test=apb`` at
  336 ns, the first judged cycle after the reset, although a gate held
  open clocks its flops as 1.6 did.
* Sign-off's power check of L1 reads 65.26 mW on r21's workload, 1.74 mW
  under the target. The following table gives the change by kind from
  sign-off's per-instance reports, with the kinds told apart by cell and
  instance name.

  ======================= ======== ======== ========
  Kind                    r21      L1       Change
  ======================= ======== ======== ========
  Flops                   35.78 mW 24.38 mW -11.40
  Clock buffers           11.86 mW  9.88 mW  -1.98
  Clock gates              0.98 mW  1.14 mW  +0.16
  Repair buffers           5.64 mW  5.49 mW  -0.15
  SRAMs                   11.56 mW 11.39 mW  -0.17
  Other                   12.97 mW 12.98 mW  +0.01
  Total                   78.79 mW 65.26 mW -13.53
  ======================= ======== ======== ========

The following table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 17 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - P1
     - A register behind a new gate that has an asynchronous reset is cleared
       in RTL simulation only by a falling edge of its reset, since its clock
       is shut. Release 1.6's were also cleared at the first clock edge with
       the reset low. With random initial values the synchronized core reset
       can start low and never fall, and then ``THRESHOLD``, ``CTRL``, the
       memory test registers and the overlay register keep their start values
       through the reset. The locked ``resets`` run, which runs with random
       initial values, fails on 1.7's RTL for seeds 1, 2, 6, 7, 8, 9 and 12 of
       1 to 16 in the simulator's two-state random start (seed 2: ``THRESHOLD``
       reads 0x0D9A after both resets; seed 7: ``CTRL`` 1, ``MBIST_STATUS``
       0x4, ``MBIST_FAIL`` 0xC5F, ``MBIST_FIRST`` 0x8006_11D3; seed 9:
       ``m_ov_tdata`` 0x1EDC_E62B while idle), and 1.6's RTL passes all 16. In
       Verilator the lock-step, with its comparison started as P2 proposes,
       fails for seeds 2, 6, 7, 13, 14 and 15 (``u_mbist.hold_q`` 1 at seed
       15). L1's netlist passes seeds 2, 6 and 7, because the cells clear on
       the level of their reset, so the silicon is not affected. The committed
       seed 5 passes by chance.
     - moderate
     - Add the core reset to the enables of the 14 new gates whose registers
       have an asynchronous reset (sequencer, command and result stages,
       collars, search sequencing, vector outputs, ratio frame, smoother line
       and tail, ``THRESHOLD`` and ``BLANK``, motion count, overlay register,
       ingress rows), as ``enable | ~rst_n``. Tried on a scratch copy: the
       ``resets`` run passes for all 16 seeds in both simulators, the lock-step
       passes it and the six stress runs with random initial values, and
       ``workload``, ``mbist``, ``mbist_events``, ``resets`` and ``apb`` pass
       in four states.
     - the locked ``resets`` run with seeds 1 to 16 and random initial values,
       on the RTL in both simulators and in the lock-step
     - fixed in commit 9386a22: the 14 enables take ``| ~rst_n`` (34
       gates); the locked ``resets`` run passes seeds 1 to 16 on the RTL,
       and ``power-lockstep`` sweeps them and fails them on the unfixed
       patch
   * - P2
     - The lock-step counts a reset as seen in the first sample with it low,
       and compares the ports from the first falling ``core_clk`` edge, at 8
       ns, before the first ``pclk`` edge at 10 ns has cleared either copy's
       APB registers. With random initial values and P1's fix in place it still
       fails for seeds 6, 8, 10, 11, 13 and 16 at 8.000 ns (``apb_prdata``
       0x1EF9_BED2 in 1.6's copy, 0 in 1.7's, seed 6). Its pass in the
       random-start run holds for the committed seed only.
     - minor
     - Count each reset as seen at a rising edge of its own clock while it is
       low, which is where a register that saw no falling reset edge is
       cleared. A scratch copy so changed passes seeds 1 to 16 with P1's fix
       and still finds P1 without it.
     - lock-step over the ``resets`` run with seeds 1 to 16
     - fixed in commit 9386a22: the lock-step counts a reset at a rising
       edge of its own clock while low, passes seeds 1 to 16 with P1's fix
       and fails six of them without it
   * - P3
     - The clock check by group fails L1 on sign-off's parasitics with 116,144
       items: every ``core_clk`` group lies 0.3 to 0.5 ns later than in r21,
       the register group at 2.427 to 2.955 ns against 2.10 to 2.55 ns with a
       spread of 0.528 ns (r21: 2.134 to 2.438 ns, 0.303 ns), the launch group
       at 2.499 to 2.887 ns, the port group at 2.530 to 2.910 ns, the SRAM
       clock pins at 1.427 to 2.092 ns (spread 0.665 ns), and the tree's slew
       reaches 0.557 ns at ``clkbuf_2_4_0_core_clk/A`` at the slow corner
       (limit 0.45 ns), 0.396 ns typical and 0.325 ns fast. The new gates do
       not cause it on their own: their registers sit with the rest (median
       2.784 ns against 2.731 ns) and groups with no new gate moved as far, so
       the tree as a whole was built later. Sign-off's slack check passes,
       since launch and capture moved together, but the macro's insertion
       delay, which the integration notes give the chip to balance against,
       moves by about 0.4 ns, and the plan calls 1.7 a drop-in replacement. L2
       reads 2.026 to 2.348 ns on the flow's extraction, but the flow's
       extraction reads L1 0.36 ns earlier than sign-off's, so L2's standing is
       not known. The flow's own leaf balance report of L1 reads the same
       (registers 2.433 to 2.936 ns, spread 0.503 ns).
     - moderate
     - Build the tree to 1.6's windows again (in L1 the root level
       ``clkbuf_1_0_0_core_clk`` drives 0.563 pF with 0.45 ns of slew at the
       slow corner), and run the clock check on sign-off's parasitics of each
       candidate layout before sign-off. The plan's Layout section gives the
       insertion delay and register spread against 1.6's, and the integration
       notes give 1.7's.
     - clock check by group on sign-off's parasitics of the final layout
     - open: trial t13 of record r23 passes lanes 20 and 21's first stage
       and misses the register group at the slow corner (2.203 to 2.629 ns,
       spread 0.426 ns), the port group's spread (0.325 ns) and the read
       group's top (2.504 ns), and the fast register spread by 0.5 ps; the
       latest registers are the ingress input registers behind the new
       white-light gates (2.59 to 2.63 ns), the earliest the lanes' sums
       (2.20 ns)
   * - P4
     - The plan says each memory test enable is a few gates from local flops
       and has about 7 ns at the slow corner. In L1 the sequencer's enable
       decodes ``START`` from the APB core copies through the write data's
       fanout tree and arrives at 7.753 ns (+1.883 ns), and the collars'
       enables come from the group command stages across the hop,
       ``u_mbist_east_command.control_out[1]`` driving two drive-1 repair
       buffers with 1.32 and 1.43 ns of slew, at 7.354 ns (+2.295 ns). The
       enables of all 64 gates keep +1.883 to +6.432 ns.
     - minor
     - The plan gives the measured slack of each group and the route of the
       collar enables.
     - static timing of the new enables in the final layout
     - fixed: the plan gives the measured slacks and the collar
       enables' route
   * - P5
     - The plan's budget gives about 63 mW with 15.9 mW from the gates, and L1
       reads 65.26 mW. Flop by flop, the 2,512 gated flops save 11.07 mW
       against the estimate's 12.03 mW at the workload's duties, and the clock
       buffers save 1.98 mW less 0.16 mW of new gate power, where the
       estimate's leaf share (1.83 uW a shut flop) gives 4.0 mW.
     - minor
     - The plan and the benches' test plan give sign-off's figure of the final
       layout with its run, and take the leaf share from the new tree.
     - sign-off's power check of the final layout
     - fixed: the plan gives sign-off's figures of the 1.7 layouts
       with their runs
   * - P6
     - The plan's section Repair margin at its cause and its Layout section say
       1.7 keeps the 30% margin only at the SRAMs' pin edges and the compare
       and read-data nets, and the budget takes 0.1 mW for it. The revision's
       layout settings (not yet committed) keep 30% on every net, because the
       pin-edge trial failed sign-off's electrical check (``u_mbist.hold_q``
       310.8 fF against 300 fF, NB0 ``A_DIN[48]`` 0.619 ns against 0.595 ns),
       so no layout takes the measure. The sizing stage's 0.08 mW comes from
       1.6's routed database, and neither L1 nor L2 ran it.
     - minor
     - The plan states the margin measure as tried and dropped with its reason
       and takes it out of the budget, and gives the sizing stage's figure from
       1.7's final layout once the stage has run on it.
     - document change, and sign-off's power check of a 1.7 layout with the
       sizing stage
     - fixed: the plan gives the margin at the pin edges as tried in
       trial t2 and dropped, with its sign-off failure, and the sizing
       stage's figure from 1.7's trial t15 (0.11 mW for 0.22 ns of setup
       and one capacitance item), for which the final layout does not take
       it
