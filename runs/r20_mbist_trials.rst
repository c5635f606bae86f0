==========================================
Run r20: memory test layout trials
==========================================

.. sectnum::

Runs
====

Run r20 is the set of trials that set the new layout of revision 1.6, the
memory test of the twelve SRAMs in release 1.2's outline at 8.0 ns
(Darling-OXI revision 1.6 memory test plan). Each trial synthesized the
patched RTL and took it from the floorplan through the spare stage on eight
threads. The trials changed the stages of the broadcast, the placement
rules and the repair.

Trials
======

The following table gives each trial and what stopped it.

===== ======================================================= ==========================================================
Trial Change                                                  Result
===== ======================================================= ==========================================================
t1    a command and a result stage for every memory, the      the first global route overflowed in the passage between
      sequencer where placement put it                        G2 and the east pair, up to 201% of the tracks near
                                                              (2318, 1699) um; the sequencer's registers lay up to
                                                              1,690 um from the APB block
t3    one stage a group and the centre stages, the lowest     routed in 4.3 minutes with no marker; 118 tracks over the
      failure's address alone passed on, the sequencer held   adjusted capacity after the routing stage's repairs, no
      by the APB block, eight registers a collar's data pins  edge over its physical capacity; sign-off's timing +0.626 ns
                                                              setup, +0.038 ns hold; the spare plan reached only
                                                              327.5 um
t4    t3 with pockets of fixed fill every 160 um for the      110 spare groups, every output open, farthest register
      spare stage (commit 1b08e88)                            199.9 um from an open group; 120 tracks over after
                                                              repairs, 0 markers; the design review worked on this
                                                              build. A whole sign-off failed electrical, parasitics,
                                                              bench and gatesim (below)
t5    t4 with repair_design keeping 30% under Liberty's slew  sign-off's electrical, parasitics, slack and clocks checks
      and capacitance limits (commit 3ad2de0)                 pass: setup +0.278 ns, hold +0.040 ns; 120 tracks over
                                                              after repairs, 0 markers
t6    t5 with each collar's compare registers held beyond     stopped after placement: the collars' names in the
      the read-data flops at its SRAM's read-data pins        database carry escaped brackets, so only the line store's
                                                              65 registers were held, and they filled the south-west
                                                              strip to 98.3%; the test-pin registers then lay up to
                                                              436 um from their SRAMs
===== ======================================================= ==========================================================

Trial t2 left no reports that this record could read.

The whole sign-off of t4 (darling_oxi_mbist, the configuration of the
release) passed 22 checks, among them frozen, routing, LVS, equiv, rtl,
slack and power, and failed four. The bench and gatesim checks failed on
release 1.5's APB test, which expected 0x010 to lie outside the map; the
revision 1.6 testbench replaces it. The electrical check failed at the
SRAMs' pin edges:

::

    slew  u_green_band.g_sram[3].u_sram.u_macro/A_ADDR[4]   0.7122 ns (at most 0.5952)
    slew  u_nb_band.g_sram[0].u_sram.u_macro/A_DIN[30]      0.7078 ns (at most 0.5952)
    slew  u_green_band.g_sram[3].u_sram.u_macro/A_BIST_DIN[37]  0.6547 ns (at most 0.5952)
    cap   u_green_band.g_sram[3].captured_q[33]$_DFF_P_/Q   359.7 fF (at most 300)

The flow's repair had met the limits on its own estimate, and sign-off's
extraction, with 12% more wire at the slow corner and the routed detours,
read up to 20% more. The review found the cause of the capacitance (design
review M1): the compare and fail registers lay 448 to 795 um from the
read-data flops. The parasitics check failed on one spare tie net,
``spare_g107_tielo_1_lo``, whose extraction left the tie cell's via
unconnected to the rest of the net, although sign-off's routing trace found
the net whole; it did not recur in t5.

Trial t5 keeps repair 30% under both limits in the placement and routing
stages, which cleared every electrical item. Trial t6 tried design review
M1's fix, and its name matching is mended easily, but the line store's
compare registers alone filled the south-west strip, which is too small to
take them beside the read-data flops. The release layout is t5's, and the
floorplan check reports each collar's farthest compare register without
judging it.

The following table gives t4 and t5 from sign-off's checks.

=========================== ================ ================
Figure                      t4               t5
=========================== ================ ================
Setup, func, slow corner    +0.230 ns        +0.278 ns
Hold, fast corner           +0.052 ns        +0.040 ns
Electrical items            9 of 19          19 of 19
Parasitics                  1 net partial    every net
Routing stage overflow      120 tracks       120 tracks
=========================== ================ ================

The whole sign-off of t4 ran DRC with the kit's extra rules in 79 minutes
with no marker, and gave 79.0 mW at the typical corner on the workload.

Clock check by group
====================

The grade's clock check by sink group (``make mbist-clock-check``, targets
of ``flow/grade_125/clock_targets.tsv``) failed on t5 at the slow corner:
lane 20's and lane 21's first stage arrived from 2.277 ns, under the
``lane_first`` window's 2.300 ns, and the register group spread 0.318 ns
against 0.300 ns. The lanes' offset over the launch registers kept 0.098
ns against 0.050 ns, and sign-off's clocks check passed. Three trials
resized the routed layout's clock leaves in the ECO stage, as release 1.2
does, each from the same routed database of t5. The following table
gives them.

========================================== ================= ============== ================================
Leaf resizing                              ``lane_first``    Register       Sink slew, typical corner
                                           earliest          spread         (limit 150 ps)
========================================== ================= ============== ================================
none (t5)                                  2.277 ns          0.318 ns       136 ps
register window 0.23 ns, any buffer size   2.279 ns          0.284 ns       158 ps, 16 pins over
with the first stage's own window          2.314 ns          0.289 ns       205 ps, 48 pins over
the same, no leaf made a sg13g2_buf_1      2.277 ns          0.303 ns       136 ps
========================================== ================= ============== ================================

The leaves of lanes 20 and 21 are sg13g2_buf_2, and the only slower size
drives their 40 flops with too much slew, so the first stage cannot be
delayed by resizing. The release layout takes the last trial, and the
check's two misses stay listed (setup +0.278 ns and hold +0.040 ns are the
same in all four).

Not checked in these trials: DRC of t5, which the release run makes.
