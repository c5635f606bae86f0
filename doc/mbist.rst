==========================================
Darling-OXI revision 1.6 memory test plan
==========================================

.. sectnum::

Design
======

Revision 1.6 adds a memory built-in self-test (MBIST) of the twelve SRAMs
to release 1.5 and lays the 125 MHz grade out afresh with it. The host
starts the test and reads its result over the APB (Darling-OXI interface
specification, Memory test), so a chip that carries the macro can test its
memories in production and at power-up. No port is added, and the ports,
pins, pin order and outline are those of release 1.5.

The test runs at speed on ``core_clk`` through each macro's own test inputs.
Each macro selects its test inputs when ``A_BIST_EN`` (``B_BIST_EN``) is
high, so the functional SRAM inputs gain no multiplexer. Each test clock
pin is on the same net as the macro's functional clock pin, because the
Liberty times the read data from ``A_CLK`` (``B_CLK``) alone. Read data is
compared after the existing read-data registers: the read access of about
7.3 ns at the slow corner leaves no room for logic ahead of them at 8.0 ns.

Structure
=========

One sequencer by the APB block sends a registered command to a collar
beside each SRAM. A command holds four control bits with a reset (enter
test mode, leave it, write, read) and 13 data bits without one (the value
written or expected, the pass number and the word address). The following
table lists the units.

===================================== ===== ==============================================================
Unit                                  Count Function
===================================== ===== ==============================================================
``u_mbist`` (``oxi_mbist_sequencer``) 1     registers ``MBIST_*``, the schedule, the March C- counters,
                                            the command register, the fail bits and the first failure
``u_mbist_centre_command``            1     command stage in the middle of the core
``u_mbist_GROUP_command``             5     command stage of an SRAM group, halfway to its SRAMs
``u_collar`` (``oxi_mbist_collar_*``) 12    registers at the SRAM's test pins, background expansion,
                                            compare after the read-data register, sticky fail flag and
                                            first failing address (two of each in the line store)
``u_mbist_GROUP_result``              5     result stage of an SRAM group (``oxi_mbist_gather``)
``u_mbist_centre_result``             1     result stage in the middle of the core
===================================== ===== ==============================================================

The SRAM groups follow the floorplan: the west pair (memories 0 to 2 and
6), the north strip (3 and 5), the south strip (4), the east pair (7 to 10)
and the line store (11). A result stage passes on its fail flags and the
first failing address of the lowest-numbered failing memory alone, because
every memory runs the same cycle of the test, so when the first failures
reach the sequencer the lowest one's address is the one that
``MBIST_FIRST`` records. The centre result stage does the same over the
groups. The sequencer therefore receives 13 fail bits and one address, 23
wires, and each group sends its own fail bits and one address.

Every memory gets its command through the same number of stages, and
every result returns through the same number, so all twelve memories run
the same cycle of the test and the sequencer knows which cycle a result
belongs to. The collar of a band SRAM stands in the band's loop of SRAMs
beside the SRAM wrapper and the capture clock gate, and the line store's in
the smoother. Each collar opens its SRAM's capture clock gate for its own
reads, so the read-data register takes the test's read word as it takes a
functional one.

Pipeline
--------

The following table gives the edge at which each step of the command
issued in slot s of the schedule acts, counted from the edge L at which
the ``START`` write lands.

============================================= =============
Step                                          Edge
============================================= =============
Sequencer command register                    L + 1 + s
Centre command stage                          L + 2 + s
Group command stage                           L + 3 + s
Collar registers at the SRAM's test pins      L + 4 + s
SRAM access                                   L + 5 + s
Read-data register                            L + 6 + s
Collar fail flag and first address            L + 7 + s
Group result stage                            L + 8 + s
Centre result stage                           L + 9 + s
Sequencer fail bits and first failure         L + 10 + s
============================================= =============

Slot 0 enters test mode (``BIST_EN`` rises and the collars clear their fail
flags at L + 4), slots 4 to 40,963 carry the 40,960 accesses, and slot
40,967 leaves test mode (``BIST_EN`` falls at L + 40,971). The sequencer
takes the fail bits from L + 7, when the cleared flags have returned, to
L + 40,973, when the last read's result arrives, and ends the test at
L + 40,974.

``BIST_EN`` has no timing arc in the Liberty. It rises five edges before
the first access and falls three edges after the last, while the test
pins' enables are low, so the macro's selection of its inputs settles with
no access pending.

Placement
=========

The collars are placed by their macros and the sequencer by the APB block,
by rules in ``flow/mbist_place.tcl`` that find the objects by query:

- the registers that drive an SRAM's test pins are found through the
  macro's ``*_BIST_*`` input pins, and each is held in front of its pin
  during global placement, in the third and fourth rows beyond the halo,
  behind the two rows of read-data flops;
- the stage registers are found by the names of the stages and held, the
  centre stages in the middle of the core and the stages of a group
  halfway between the middle and the centre of its SRAMs' test pins (the
  groups stand in ``mbist_groups`` of ``flow/mbist/settings.tcl``);
- after the first global placement the sequencer's registers are found by
  the sequencer's name and held in a block around the centre of the APB
  block's cells while placement goes on, because its 160 wires to the centre
  stages otherwise pulled it towards the middle of the core (trial t1 placed
  its registers up to 1,690 um from the APB block);
- all are released before legalization.

The floorplan check (``scripts/check_floorplan.py --mbist``) measures
the placed layout: each hop of the command and of the result, each collar
register's distance from its SRAM's edge, and the sequencer registers'
distance from the APB block, against the bars of ``flow/mbist/settings.tcl``.
It also reports the farthest of each collar's other registers (command
copy, expected data, fail flag and address) from its SRAM, which no rule
places. In the release layout (run r20, trial t5) they lie 143 to 1,140 um
from their SRAMs, so the compare's read-data wires are long (design review
M1). Holding them at the read-data pins was tried in trial t6 and dropped,
because the line store's 65 filled the south-west strip beside it to 98.3%.

The spare stage (Darling-OXI spare cell plan) needs free runs of fill near
every register, which the fuller rows of this layout no longer leave: on
trial t3's layout the spare plan reached only to 327.5 um. The placement
stage therefore puts a pocket of fixed fill cells, two rows high and 46 um
wide, at each point of a 160 um grid beyond 40 um from the SRAMs
(``flow/spare_pockets.tcl``), which placement, the tree and the repairs
leave free and the spare stage takes. A register then lies at most 160 um
from a pocket's centre.

Placement and routing repair keep 30% under Liberty's slew and capacitance
limits in this layout (``design_repair_args``). Sign-off's extraction read
the new wires at the SRAMs' pin edges up to 20% over the flow's own
estimate, and trial t4, repaired to the limits themselves, failed
sign-off's electrical check at ten items (run r20).

Region densities
----------------

The memory test adds 104,000 um2 of cells, 73,500 um2 of them in its 1,158
flops, to release 1.2's outline, which the plan keeps. The following table
gives the densities of the floorplan check's regions against the 82%
placement bar (design review G8), placed and final, in the release layout
(run r20, trial t5) and in release 1.3.

============== ============= ============= ============= =============
Region         Placed, 1.6   Final, 1.6    Placed, 1.3   Final, 1.3
============== ============= ============= ============= =============
Centre         83.0%         86.6%         79.2%         81.7%
South-west     82.4%         88.6%         77.3%         79.9%
North-east     82.6%         85.9%         78.3%         82.4%
============== ============= ============= ============= =============

At 82% the three regions would hold 24,000 um2 less than is placed in them,
so the floorplan check lists them as misses with that reason, and the
routed layout judges them: detailed routing ends with no marker.

Stages from the distances
-------------------------

The APB block lies by the APB pins in the north-east gap, and the farthest
SRAMs (the west pair and the line store) lie up to 3.6 mm away by
Manhattan distance. A register-to-register hop of wire and repeaters alone
costs about 0.5 ns a millimetre at the slow corner, so a hop of 2.5 mm,
the check's bar, keeps more than 5 ns of the 8.0 ns period in hand, and
two stages between the sequencer and a collar keep every hop under it.
The return takes the same two stages. One stage in the middle of the core
serves every group, so that the command crosses the core once.

The first trial (t1) gave every memory a stage of its own and every
result its own wires back. Its global route overflowed in the passage
between G2 and the east pair (up to 201% of the tracks near (2318, 1699)
um), where the ratio band's read data, the colour map and the egress
already meet (design review G7 and S5): the sequencer's 77 register wires
crossed it towards the middle in t1, and holding the sequencer by the APB
block would have sent 160 stage wires through it instead. With one stage a
group and the lowest failure's address alone passed on, 17 command and 23
result wires cross the passage, the east pair's four collars share 31 wires
through its channel's mouth instead of 112. Trial t3's first global route
passed, its routing stage's repairs left 118 tracks over the adjusted
capacity (release 1.3: 259, design review G7), and detailed routing ended
with no marker.

The following table gives the hops of the release layout (run r20, trial
t5), from the floorplan check of its final DEF, by Manhattan distance
between the centres of each stage's registers.

====== ====== ====================================== ================================
Memory Group  Command hops (um)                      Result hops (um)
====== ====== ====================================== ================================
0      west   1,745, 686, 1,089                      232, 702, 1,749
3      north  1,745, 354, 708                        156, 355, 1,749
4      south  1,745, 517, 511                        183, 512, 1,749
8      east   1,745, 686, 1,051                      152, 692, 1,749
11     line   1,745, 910, 856                        133, 909, 1,749
====== ====== ====================================== ================================

Test clock pins in the clock plan
=================================

The clock tree stage takes each SRAM's clock pins off the clock net while
the tree is built and hangs them on a buffer of their own beside the
capture branch (the grade's clock plan). In revision 1.6 the list of SRAM
clock pins names ``A_BIST_CLK`` and ``B_BIST_CLK`` beside ``A_CLK`` and
``B_CLK`` (``sram_clock_pins`` of ``flow/mbist/settings.tcl``), so each
test clock pin is driven by the same buffer net as its functional pin and
arrives with it. The grade's SRAM lead (0.6 ns or more at the slow corner)
then holds for the test's reads as for the function's.

The collar registers are ordinary sinks of the register tree. Their paths
into the SRAM's test pins lose the lead from their 8.0 ns, and the paths out
of the read-data registers into the compare gain nothing and need nothing,
since the compare is a 64-bit exclusive-or and an OR tree of seven levels
into the fail flag.

Algorithm
=========

Each memory runs four passes of March C-, 10 operations per word over its
1,024 words (Darling-OXI interface specification, Memory test):

    ⇑(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇑(r0)

The single-port SRAMs run the solid background, the checkerboard
(i[0] xor a[0]) and two more checkerboards of bit pairs and fours. The
line store runs the solid background and the checkerboard on port A, and
again with every write on port B and every read on port A, because the
video path reads on port A and writes on port B. A test takes 4 x 10,240 =
40,960 access cycles and 14 cycles of entry, exit and return: 40,974 cycles,
327.8 us at 8.0 ns.

The following table gives the fault classes that the test detects.

========================================== ============================================================
Fault class                                Detected by
========================================== ============================================================
Stuck-at 0 or 1, every bit of every word   r1 of element 3 or 5 and r0 of elements 2, 4 and 6, in the
                                           solid pass
Transition up or down                      w1 then r1 (elements 2 and 3), w0 then r0 (elements 3 and 4)
Address decoder (no cell, two cells, one   March C- in both address orders, which detects every address
cell for two addresses)                    decoder fault of the classic model
Coupling between cells of neighbouring     March C- detects every unlinked idempotent, inversion and
words (inversion, idempotent, state)       state coupling fault between two cells of different words
Coupling between two cells of one word     every pair of bits takes equal values in the solid pass, and
                                           opposite values in a pass whose background differs between
                                           them: in the single-port SRAMs every pair whose indices
                                           differ in bit 0, 1 or 2, in the line store every pair whose
                                           indices differ in bit 0. A coupling that forces the victim
                                           against the value written with it reads back wrong in one of
                                           those passes
========================================== ============================================================

Bits whose indices agree in bits 0 to 2 (such as bit 0 and bit 8) take
the same value in every pass, so a coupling between them that needs
opposite values escapes. The line store runs the solid background and the
bit-0 checkerboard alone, so 240 of its 496 bit pairs (those whose indices
agree in bit 0) always hold equal values. The macro's bit order is not documented, so the
plan does not claim that such pairs are never neighbours.

Bit mask
--------

The test writes with every bit of ``A_BIST_BM`` (``B_BIST_BM``) set, as the
function writes with ``A_BM`` (``B_BM``) set. A test bit mask input that
blocks its bit's write shows as a stuck bit in that column and is detected.
In test mode the macro takes every input from its test pins, so the
functional ``A_BM`` pins, like the functional legs of the other inputs, are
not exercised by the test, and a mask bit that cannot block a write is not
detected, because no function of the macro ever masks a write.

Memories that run together
==========================

All twelve memories run together, one access each per cycle. From the
Liberty at the typical corner a band SRAM's read takes 91.8 pJ and its
write 110.9 pJ, so the test's mix of five reads and five writes a word
draws 12.7 mW at 125 MHz, 139 mW for the eleven; the line store draws
6.7 mW at 53.6 pJ an access. With the clock tree and the test's logic the
test's power is about 170 mW, against 71 mW for the workload. The static
drop of the workload is 0.074% on the same grid, so even a drop that grew
with the power would stay near 0.2%, far inside the 3% limit, and no
memory needs to wait for another. Running them together keeps the test to
327.8 us. Sign-off's power and drop checks on the activity of the
testbench's test run, from the landing edge to ``DONE``, give 231.1 mW at
the typical corner, of which the SRAMs take 140.0 mW, and a static drop of
0.116% (1.39 mV), against 78.8 mW and 0.126% for the workload (run r21,
``make mbist-test-power``). The cells outside the SRAMs draw 91.1 mW,
well over the estimate, because video goes on through that run, so the
video path toggles as in the workload (67.2 mW outside the SRAMs).

Cost
====

The following table gives the cells of the memory test in the synthesized
netlist of trial t3 (102,639 cells, against 98,966 in release 1.5's; the
rest of the netlist came out 180 cells smaller).

========================== ======= =======
Unit                       Cells   Flops
========================== ======= =======
Collars (12)               2,909   895
Sequencer                  462     83
Stages (12)                482     188
Total                      3,853   1,166
========================== ======= =======

Each band SRAM gains 78 new signal wires at its pin edge (``A_BIST_EN``,
``MEN``, ``WEN``, ``REN``, ten address and 64 data bits) and a test clock
wire, and the line store 91 signal wires and two clocks. The 64 bits of
each ``*_BIST_BM`` were tied low and are now tied high, which adds no wire.
Between the units the command takes 17 wires a hop. A group's result takes
its fail bits and ten address bits, 63 wires into the centre in all, and
the centre sends 23 to the sequencer. A single-port collar's data pins are
driven by eight registers, one for each of the eight bit positions that a
background repeats over, and the line store's by two.

Timing exceptions
=================

None. Every new path is a single-cycle path on ``core_clk``.

Limitations
===========

- The macro's datasheet does not state that its clock selection is free of
  hazards when ``BIST_EN`` changes while both clock pins are on one net.
  ``BIST_EN`` has no timing arc, so no check times it: in trial t4 it
  reached the SRAMs 0.70 to 1.46 ns after their clock at the slow corner
  and 0.28 to 0.62 ns after it at the fast corner, inside the hold range of
  the functional pins. The test pins' enables are low when it changes, but
  a functional access of the video path can be pending (the line store's
  ``A_MEN`` and ``B_MEN`` were high at L + 4 and L + 40,971 in a start in
  mid-line). A word disturbed at entry is rewritten by the first element
  before any read, and the contents after a test are not specified, so
  the result stands. Launching ``BIST_EN`` on the falling edge with a data
  check against the clock is not done.
- Port B's read circuitry of the line store is not tested: its read data
  is open in the design, and testing it would add 32 read-data flops on a
  path of 7.5 ns for a function that the design never uses.
- Coupling between bits of one word whose indices agree in bits 0 to 2 is
  not detected in every case, nor in the line store between bits whose
  indices agree in bit 0 (section Algorithm).
- The functional legs of the macro's input selection, the functional
  ``A_BM`` pins among them, are not exercised by the test (section Bit
  mask).
- The backgrounds are logical. The macro's column multiplexer and bit order
  are not documented, so a physical checkerboard is not claimed.
