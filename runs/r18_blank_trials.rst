==========================================
Run r18: metal-only stage trials
==========================================

.. sectnum::

Runs
====

Run r18 is the set of trials that set the metal-only stage of revision 1.5
(Darling-OXI revision 1.5 change plan). Every trial started from release
1.4's routed database and final DEF, rebuilt byte for byte in the work tree
(sha256 7211bbee...), with the patch of ``eco/blank/patch.tsv``, and ran
the stage's connection, routing and splice steps and the flow's finish step
on eight threads, each in under a minute. The trials changed only how the
patch cells are mapped onto spares.

Trials
======

The following table gives each trial and what stopped it.

===== ======================================================= ==========================================================
Trial Mapping                                                 Result
===== ======================================================= ==========================================================
b1    nearest spare of the type to the centre of the cell's   the router found no access to the output of the flop of
      1.4 pins and patch neighbours                           g004: 1.4's Metal2 of ``net13309`` and of a tie net runs
                                                              over the whole of its Q pin
b2    b1 without spares whose output pin box is covered by    no access to the output of a NOR2 of g004, whose pin is
      Metal2 of other nets                                    an L shape that the box overstates
b3    b2 judged on the pin's own Metal1 shapes (177 of 2,825  routed with 0 markers; the flop took g099 with its leaf
      outputs shut in)                                        159 um away, and the read mux g109, 270 um from the read
                                                              register; sign-off's timing failed setup at the slow
                                                              corner by 0.491 ns on ``u_apb.core_address_q[6]`` to
                                                              ``u_apb.read_data_q[0]`` through the mux; equiv, rtl,
                                                              frozen, structure and crossings passed
b4    b3 with the flop from a group whose ungated register    setup +0.275 ns, hold +0.0497 ns; the write cone spread
      leaf lies within 100 um, the design pin tied through    over g004, g043, g109, g060 and g000 with 1,810 um on its
      its own cell's B1 net, and each cell anchored at the    four nets, and its path from the address copy to the
      drivers of the 1.4 nets it reads and the pins that      flop became the design's worst (1.4: +0.302 ns); the
      move onto its output                                    build that the design review worked on
b5    b4 with the flop's cone in the flop's group, g000       setup +0.302 ns and hold +0.0497 ns, both 1.4's; the
                                                              worst path through the change +0.636 ns, the write path
                                                              +2.136 ns; the release mapping
===== ======================================================= ==========================================================

In b3, 1.4's NAND4 that gives read data bit 0 drove 300 um of new wire to
the mux and back (80 fF, 1.46 ns of slew at the slow corner), against a few
microns in 1.4. Anchoring a cell that goes into an existing path at that
path's pins put the mux 101 um from the register in b4. Trials b1 to b3
held the map decode's extra input low from a spare group's tie, which puts
a design pin on a spare tie net that the spare check refuses, and the
nearest tie of the design with room lay 580 um away; tying the input to its
own cell's B1 net gives the same function with no tie.
