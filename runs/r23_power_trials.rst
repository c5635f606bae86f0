==========================================
Run r23: revision 1.7 layout trials
==========================================

.. sectnum::

Runs
====

Run r23 is the set of trials that set the new layout of revision 1.7,
release 1.6's design with 64 new clock gates, in release 1.2's outline at
8.0 ns (Darling-OXI revision 1.7 power plan). Each trial ran ``make
power`` (``make power-groute`` to global routing for t2's first look) on
eight threads, one at a time, in the work tree, through the spare stage
with open outputs. Sign-off figures come from ``signoff run
signoff/darling_oxi_power.toml --only slack,electrical,power -j 4`` on the
spare stage's final DEF, with parasitics added from t13 on. No trial ran
the whole sign-off. Trials t1 and t2 build release 1.6's RTL (the patch
empty); v1 is the first gate patch (commit 996de19) and v2 the patch with
the reset term (commit 9386a22).

Trials
======

===== ===== =================================================== =============================================
Trial RTL   Change                                              Result
===== ===== =================================================== =============================================
t1    1.6   none: 1.6's settings on the patched copy            synthesized netlist, floorplan and placed DEF
                                                                byte for byte 1.6's
t2    1.6   repair margin on the SRAMs' pin-edge nets alone     no saving (78.907 mW); electrical FAIL at
            (4,451 nets), the rest at the grade's settings      ``u_mbist.hold_q`` and NB0 ``A_DIN[48]``; spare
                                                                plan 202.8 um
t3    v1    the gates; 1.6's margin again; a pocket in the      65.255 mW; electrical FAIL at G3
            passage between G2 and the east pair                ``A_BIST_REN`` (0.611 ns); spare plan FAIL,
                                                                113 registers, up to 281.2 um
t4    v1    pockets held through the ECO; fill laid before the  65.262 mW; setup +0.419 ns, hold +0.035 ns,
            repair on the routed wires                          electrical pass; spare plan FAIL, 39
                                                                registers, up to 246.9 um
t5    v1    named pockets along the north strip's pin edge and  spare plan FAIL, 8 registers, 257.2 um
            in the channel by the line store
t6    v1    a pocket at the east end of the line store's gap    spare plan FAIL, 4 registers, 217.8 um
t7    v1    a pocket at the channel's foot                      spare plan FAIL, 4 registers, 212.9 um
t8    v1    four pockets in the north-east gap's top band       spare stage PASS (199.9 um); 64.894 mW;
                                                                setup +0.424 ns, hold +0.050 ns, electrical
                                                                pass; clock check FAIL
t9    v2    t8's settings on the revised patch                  spare plan FAIL, 1 register, 205.0 um
t10   v2    a pocket at the west end of the line store's gap    spare plan FAIL, 1 register, 200.4 um
t11   v2    pockets along every SRAM edge (spacing 100 um) in   spare plan FAIL, 1 register, 205.1 um
            place of the named row
t12   v2    edge spacing 80 um                                  spare stage PASS (200.0 um); 65.114 mW;
                                                                electrical FAIL at G3's capture gate enable;
                                                                final floorplan FAIL, a G2 collar register
                                                                66 um from its SRAM
t13   v2    edge pockets 60 um from the SRAMs                   spare stage PASS (199.9 um); 64.477 mW;
                                                                setup +0.271 ns, hold +0.032 ns, electrical
                                                                and parasitics pass; final floorplan PASS;
                                                                clock check FAIL (below)
t14   v2    slew and capacitance repaired in the ECO on         spare stage PASS (199.9 um); 64.473 mW;
            sign-off's parasitics of the routed layout, 10% in  setup +0.271 ns, hold +0.032 ns, electrical
            hand (commit c5d42f7's settings)                    pass (19 of 19)
t15   v2    the committed flow: the sizing stage between the    1,921 cells sized down, 3,044 nets routed
            ECO and the spare stage (commit c5d42f7)            again, setup at slow 0.246 to 0.200 ns in
                                                                the stage; spare stage PASS (200.0 um)
===== ===== =================================================== =============================================

CI's clean clone of commit b7fd265 built t15's flow to a final DEF of
sha256 cb8d9b31... Sign-off's checks on it, but the decks, coverage,
mutants and the frozen check, read 64.363 mW and passed but the electrical
check: ``rebuffer24443/X`` carries 302.1 fF against 300 fF at the slow
corner in both modes. The sizing stage judges the limits of the nets that
it routes again on the routed layout's parasitics, and sign-off's reading
of the new wires is heavier.

Findings
========

* Repair margin. The 18,500 ``rebuffer`` cells come from the timing-driven
  global placement, which takes no margin. With the margin on the SRAMs'
  pin edges alone, repair inserted 1,027 buffers where 1.6's inserted 1,033
  and sign-off's electrical check failed off the edge set, so 1.7 keeps
  1.6's margin on every net.
* Spare reach. The new gates change placement enough that 1.6's pocket
  grid left registers beyond the 200 um bar at the SRAMs' edges and in the
  narrow channels. Pockets along every SRAM edge, 60 um from it, and named
  pockets in the channels and the north-east gap's top band bring every
  register within the bar; at 40 um from the SRAM they crowded the pin
  edges' collar registers past the memory test's 60 um bar.
* The ECO's repairs. Taken out with the other fillers, the pockets took
  cells in the ECO's legalization (61 cells in 29 pockets in t3), so the
  ECO lays them again at once. The repair on the routed wires filled its
  rounds from the pockets' ``sg13g2_fill_8`` alone and undid them on
  DPL-0002, so the fill goes in first.
* Power. Sign-off read 65.26 mW on t4 and 64.48 mW on t13, against r21's
  78.79 mW: flops 24.25 mW (35.78), clock tree 11.10 mW (13.49), logic
  17.74 mW (17.96), SRAMs 11.39 mW (11.56).
* Clock plan. The clock check by group of t13 on sign-off's parasitics
  passes lanes 20 and 21's first stage (2.348 to 2.644 ns against 2.30 to
  2.75 ns), release 1.6's miss, and misses at the slow corner the register
  group (2.203 to 2.629 ns, spread 0.426 ns, against 2.10 to 2.55 ns and
  0.30 ns), the port group's spread (0.325 against 0.25 ns) and the read
  group's top (2.504 against 2.500 ns), and at the fast corner the register
  spread (0.201 against 0.200 ns). The tree builder balances the gated
  branches coarsely, and the gates added 64 branches.
* Placed regions. Centre 83.5%, south-west 80.0%, north-east 82.1%
  against the 82% bar: the south-west region meets it, where 1.6 missed all
  three, and the other two stay listed.

Final DEF sha256 of t13: 63a8897b... (spare stage), placed DEF f454f6c8...
