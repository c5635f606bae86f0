==========================================
Run r16: spare plan and stage trials
==========================================

.. sectnum::

Runs
====

Run r16 is the set of trials that set the spare plan and the spare stage of
revision 1.4 (Darling-OXI spare-cell plan). Every trial read release 1.3's
final DEF of run r15 (sha256 6e1f30cd...), rebuilt byte for byte in the
work tree at commit 0b34f94. The plans ran ``scripts/spare_plan.py`` with
the mix of 25 cells a group and the seven units of focus, each in about
30 seconds; the stage trials ran ``flow/spare/spare.tcl`` on 1.3's routed
database, then the flow's finish step, on four threads, about a minute
each.

Plan trials
===========

The following table gives each plan trial and the registers it left beyond
the 200 um bar.

===== ==================================================== ============ ==========================
Trial Change                                               Groups       Beyond the bar
===== ==================================================== ============ ==========================
p1    groups packed within 24 um of a run of 16.8 um,      stopped      4,315 registers, first the
      greedy cover                                                      line store's read flops
p2    p1 within 40 or 60 um                                stopped      8 to 13, line store
p3    radii 24 to 96 um; cells at either end of a run      110          9, largest 216.6 um (green
                                                                        SRAM 1's read flops)
p4    p3, then targets at the registers left, up to        112          1, 204.5 um
      200 um
p5    p4 with the flop in one of the register's long       111          4, 205.7 um
      runs, the register with fewest runs first, small
      cells within 96 um
p6    registers with three or fewer long runs first;       112          2, 205.7 um
      small cells keep long runs whole
p7    p6 with the small cells of those groups beside       113          none, largest 199.9 um
      the register, up to 200 um
===== ==================================================== ============ ==========================

The cause of every miss was the same: two strips of the centre hold the
read-data flops of the line store and of green band SRAM 1 at their pins,
their rows are 80 to 85% full, and the nearest runs that hold a flop lie
170 to 200 um away. A group packed round a run leaves its small cells by
the run, farther still, and the greedy cover spent the few long runs near
those strips on registers that had others. Trial p7 is the release plan.
With five long runs as the limit of the first step, the plan took 114
groups for the same result, so three stands.

Stage trials
============

Trial t1 took plan p7 with each tie cell holding the next eight inputs in
the plan's order; trial t2 gave each spare's inputs to the nearest tie with
room. In both, the 2,825 spares went onto their sites with no 1.3 cell
moved, turned or changed, 3,683 fill cells went and 861 went back into the
gaps, and the router's first pass left 997 and 991 markers (mostly Metal2
shorts where the new tie nets crossed old wires), which its second pass
cleared. The following table gives the routed figures.

============================ ================== ================== ==================
Figure                       1.3 (r15)          t1                 t2
============================ ================== ================== ==================
Routed wire                  7,100,211 um       7,139,767 um       7,127,619 um
Router markers               0                  0                  0
Spare cells, tie nets        -                  2,825, 678         2,825, 678
============================ ================== ================== ==================

Trial t2's final DEF equals that of ``make spare`` at eight threads
(sha256 7211bbee...), which is the release layout.

Sign-off of trial t1
====================

Trial t1 was signed off in part (``signoff run
signoff/darling_oxi_spare.toml --only`` the logic, layout and timing
checks, DRC, LVS and the bench left out): 20 checks passed, with setup
+0.303 ns at the slow corner, hold +0.049 ns at the fast corner and
70.969 mW. A first run without ``except`` showed what the frozen check
counts:

::

   FAIL  frozen       5 of 6 items passed, 123 s
           fail clock_tree: 113 changes: spare_g000_sdfrbpq_1_0 (added), ...

The placement item passed, since it leaves fill cells out, so only the
spare flops stand under ``except``, with the reason in the configuration.

What was not run
================

No fresh global route of the spare layout was read: the routed database
keeps the guides of its last global route, and a global route of it in a
new session reports those old markers rather than new figures. The spare
stage routes only the tie nets incrementally, and it warned of no
overflow.
