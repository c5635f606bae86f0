==========================================
Run r06, hand-off views read back
==========================================

.. sectnum::

Cause
=====

The constraints handed to the chip team were the source files, which
source sign-off's procedures to place the port budgets at the mean clock
arrival, so they could not be read outside this machine. Nothing read the
other views back either: the LEF, the Liberty models and the SPEF left in
the build folder were from a layout before run r04, and no check would have
told. The window to lane report gave each network's wire as the sum of its
nets' pin boxes, which is a span and not the routed length.

Fix
===

``make views`` now writes the constraints of each mode from the final
layout, as the timer holds them with the trees propagated, and adds the
reasons of the exceptions from the source files. The port delays are given
against a reference register pin, so no procedure is needed. ``make
views-check`` times the hand-off netlist, SDC and SPEF in fresh OpenSTA
sessions, one for each mode and corner, against sign-off's figures, and
reads the LEF and both Liberty models back against the floorplan and the
port budgets. ``make final-reports`` also writes the routed length of each
window to lane network from the final database. No layout stage ran, and
the views were remade from the run r04 layout at commit 705daa5.

The following lines are from ``make views-check``.

::

   mode   corner        setup    sign-off  diff ps          hold    sign-off  diff ps       no RC
   func   slow         1.0376      1.0376   +0.000        0.2387      0.2387   +0.000     0 of 40
   func   fast         3.0428      3.0427   +0.026        0.0383      0.0383   +0.000     0 of 40
   shift  slow         2.5451      2.5451   +0.001        0.2387      0.2387   +0.000     0 of 40
   shift  fast         6.4375      6.4375   +0.000        0.0383      0.0383   +0.000     0 of 40
   PASS views_timing  every figure agrees with sign-off's
   PASS views_readback  LEF and Liberty match the plan

Each check was seen to fail once on a bad input: an SDC that sources
``/opt/signoff/sdc.tcl``, a sign-off figure removed and another changed by
7.6 ps, a SPEF without the parasitics of ``apb_paddr[0]``, a LEF pin moved
to the west edge, a LEF shape on TopMetal2, and a Liberty model without the
early arc of ``m_ov_tvalid``.

Result
======

The following table compares the hand-off before and after.

=========================================== ======================= =======================
Item                                        Before                  After
=========================================== ======================= =======================
Constraints need sign-off's procedures      yes                     no
Exceptions with their reasons               in the source only      8 in each mode
Timing read back against sign-off           not done                8 figures within 0.03 ps
LEF and Liberty read back                   not done                190 pins, 11 groups
Worst window to lane network                3,083 um span           3,236 um routed
=========================================== ======================= =======================

The least margin that the Liberty models leave the chip is 2.82 ns late on
the overlay outputs at the slow corner and 0.19 ns early on the core scan
inputs at the fast corner. All 508 window to lane networks route 406,392 um
against a span of 389,761 um, 4% more. The longest, ``pair_upper[72]``,
routes 3,236 um with a reach of 1,422 um at +1.282 ns.

Not checked
===========

The typical corner was not timed back, since the views carry no typical
Liberty model. The Liberty models are of mode ``func`` only, so the scan
margins set the func model's arcs against the budgets of mode ``shift``.
The margins are read at one table point, a transition of 0.1 ns, and
without the chip's uncertainty. The LEF was read by the project's own
parser, not by a router. The hand-off SDC has one reference pin for each
clock, where sign-off picks one at each corner, so a port path can differ
from sign-off, by 26 fs at most here. The LEF obstructs all of TopMetal1
as well, which the views table in the integration notes does not state.
No sign-off group was run.
