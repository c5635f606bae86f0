# Darling-OXI

Darling-OXI is the oxygen-saturation imaging engine of a frame-sequential
endoscope camera processor. It matches each 8 x 8 block of the live
narrowband (473 nm) field against the replayed white-light green channel by
a full SAD search, reads the white-light pixels at the best offset, maps the
two log ratios through a calibration table, and sends a smoothed RGBA
overlay out one pixel per cycle, exactly 24 line periods after the pixel
came in. It is hardened as one flat IHP SG13G2 macro, `darling_oxi`, at
111 MHz (releases 1.0 to 1.2) or 125 MHz (releases 1.3 to 1.6), with 24 SAD
lanes, about 100,000 standard cells and twelve SRAMs. From release 1.6 the
host can test the twelve SRAMs at speed with a memory built-in self-test.
Revision 1.7, in progress and not yet released, lowers the workload power
of release 1.6 by clock gating in a new layout, with 1.6's function cycle
for cycle.

![Routed layout of release 1.6, run r21](runs/darling_oxi_mbist.png)

## Status

Release 1.6 is the newest release. It adds the memory test of the twelve
SRAMs to release 1.5's function and lays the 125 MHz grade out afresh in
release 1.2's outline with 1.5's ports and pins. Run r21 built it from a
clean checkout of commit 9c42089 with an empty build folder. The following
table gives each target of the specification against the measured result
of release 1.6. Sign-off figures are from the whole sign-off run r21 of the
configuration `darling_oxi_mbist`, the test's power from sign-off's power
and drop checks of the same layout on the testbench's test run
(`signoff/darling_oxi_mbist_test.toml`), and the layout figures from the
project's reports of the same layout. The
[Darling-OXI release notes](doc/release_notes.rst) give the change, its
limitations and the figures of releases 1.5 to 1.0.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 125 MHz (8.0 ns), setup at the slow corner, 5% OCV, 270 ps | setup WNS +0.278 ns (func), an SRAM read; in shift +3.703 ns on the core reset pin's recovery check | sign-off, run r21 |
| Hold | slow and fast corners, 50 ps | +0.040 ns at the fast corner, +0.241 ns at the slow corner | sign-off, run r21 |
| APB clock, scan shift | `pclk` 50 MHz, shift 50 MHz | met in both modes at every corner | sign-off, run r21 |
| Port budgets | in ns, as specified | 1.3's constraints; crossings bounded by one 8.0 ns period | sign-off sdc and constrained checks, run r21 |
| Overlay latency | exactly 39,504 cycles | 39,504 on every beat of the workload run at 8.0 ns, and of the video run after a memory test and the core reset | sign-off bench, run r21 |
| Overlay throughput | 960 beats in every line | 960 | sign-off bench, run r21 |
| Memory test | interface specification, revision 1.6: March C- on every word, bit and port, the registers, the exact cycle, every boundary case | every run of the revision 1.6 testbench passes: done at L + 40,974 with every fail bit 0, a stuck-at fault found with its fail bit and first address, every case of the event table; the fault bench finds all 34 faults of the classes that the plan claims, on both line store ports, and the 4 that the plan lists as escapes escape | sign-off bench, run r21; fault bench (`make mbist-faults`) |
| Test time | given exactly | 40,974 cycles of `core_clk`, 327.792 us at 8.0 ns | sign-off bench, run r21 |
| Function | release 1.5's with the memory test, cycle for cycle | final netlist proved equal to the synthesized and to the patched RTL | sign-off equiv and rtl, equivalence check, run r21 |
| Boundary | release 1.5's ports, pins, pin order and outline | the same, compared against 1.5's final DEF | sign-off frozen, run r21 |
| Spare cells | open outputs, every register within 200 um of a complete group | 114 groups, 2,850 spares, every output open; farthest register 200.0 um, on the bar | spare check with its reach, run r21 |
| Die | 3:2, at most 6,300,000 um2, release 1.2's outline | 3,072 x 2,048 um, 6,291,456 um2 | sign-off goals, run r21 |
| Size | about 100,000 cells | 102,639 cells synthesized (1.5: 98,966), 123,795 placed | sign-off, run r21 |
| Clock plan | the grade plan's windows by sink group, SRAM lead, lane offset | the 26 SRAM clock pins, test clock pins among them, in their window at every corner; missed at the slow corner: lanes 20 and 21's first stage from 2.277 ns against the window's 2.300 ns, and the register spread 0.303 ns against 0.300 ns (listed) | clock check, run r21 |
| Clock-tree slew | register clock pins at most 150 ps at the typical corner | 136 ps | sign-off clocks, clock check, run r21 |
| Static IR drop | 3% per rail | workload 0.126% (1.51 mV); memory test 0.116% (1.39 mV) | sign-off, run r21; test drop in the work tree on r21's layout |
| Power | planned for 150 mW | workload 78.79 mW at 125 MHz, typical corner, of which 37.1 uW leakage; memory test 231.1 mW, of which the SRAMs 140.0 mW | sign-off, run r21; test power in the work tree on r21's layout |
| DRC, LVS | clean, no waiver | 0 DRC markers with the kit's extra rules (density not checked), LVS clean | sign-off, run r21 |
| Placement, grid, macros, routing, antenna | clean | passed, 0 router violations | sign-off, run r21 |
| Layers | signals Metal1 to Metal5, TopMetal2 free | nothing on TopMetal2 | TopMetal2 check, views read back, run r21 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.6% lines, 97.7% branches; 26 of 30 and 19 of 20 caught | sign-off, run r21 |
| Scan | 16 chains, no clock mixed | 16 chains through every new flop, 1,339 flops on each `core_clk` chain and 78 on the `pclk` chain, every chain shifts; 114 spare flops on no chain | scan check, floorplan and scan check, run r21 |

The design is flat, so the sign-off command's timing of the top is the flat
timing. The static IR drop is the macro's own. It is fed at every TopMetal1
strap pin, where the chip's TopMetal2 grid joins it, so the chip's own drop
comes on top.

Three bars of the project's own checks are missed and listed (release
notes, Release 1.6, Limitations). The clock check by group misses the
lanes' first-stage window and the register spread at the slow corner by 23
and 3 ps after three trials of leaf resizing (record r20). The placed
centre, south-west and north-east regions are 83.0%, 82.4% and 82.6% full
against the plan's 82% bar, because the test logic adds 104,000 um2 of
cells to release 1.2's fixed outline. The hand-off SDC reads the worst
setup of mode func at the fast corner 0.649 ps below sign-off's, against a
0.5 ps bar, as 1.5's did by 0.617 ps.

The test's power is read on the testbench's test run, in which video goes
on through the test: its SRAMs take 140.0 mW, within the plan's 146.1 mW
for the test's own accesses, and the cells outside them 91.1 mW against
the workload's 67.2 mW (design review M7).

The following table compares release 1.6 with release 1.5.

| Figure | Release 1.5 (r19) | Release 1.6 (r21) |
|---|---|---|
| Setup WNS, func, slow | +0.302 ns | +0.278 ns |
| Hold WNS, fast | +0.050 ns | +0.040 ns |
| Power, typical corner, workload | 70.97 mW | 78.79 mW |
| Power, typical corner, memory test | - | 231.1 mW |
| Static IR drop, workload | 0.074% (0.88 mV) | 0.126% (1.51 mV) |
| Static IR drop, memory test | - | 0.116% (1.39 mV) |
| Cells synthesized | 98,966 | 102,639 |
| Cells placed | 119,377 | 123,795 |
| Memory test time | - | 40,974 cycles, 327.792 us |

## Revision 1.7, in progress

Revision 1.7 puts 2,512 flops that release 1.6 clocks in every cycle
behind 64 new clock gates (the memory test's 1,166 flops while no test
runs, and functional pipeline flops on their valid bits), keeps 1.6's
function cycle for cycle at every port and register, and lays the grade
out afresh in 1.2's outline with 1.6's ports and pins
([Darling-OXI revision 1.7 power plan](doc/power.rst)). It is not signed
off: no whole sign-off run, with DRC and LVS, and no run with `--record`
or `--release` from a clean checkout has been made. The figures below are
sign-off's checks run with `--only` in the work tree on trial layouts of
record r23, and the benches' runs; they are not release figures.

| Figure | Release 1.6 (r21) | Revision 1.7, trial t13 of r23 | Source |
|---|---|---|---|
| Workload power, typical corner (goal at most 67.0 mW) | 78.79 mW | 64.48 mW: flops 24.25, clock 11.10, logic 17.74, SRAMs 11.39 | sign-off power, `--only slack,electrical,power` |
| Setup WNS, func, slow | +0.278 ns | +0.271 ns | sign-off slack, same run |
| Hold WNS, fast | +0.040 ns | +0.032 ns | sign-off slack, same run |
| Electrical, parasitics | pass | pass | sign-off, same run |
| Spare reach | 200.0 um | 199.9 um, every spare output open | spare stage |
| Memory test power, video running / stopped | 231.06 / 170.71 mW | 226.52 / 161.32 mW on a layout before its spare stage, both over the grid's 150 mW plan (listed) | sign-off power and ir with `signoff/darling_oxi_power_test.toml` and `_quiet.toml` |
| Function against 1.6 | - | every port equal in every cycle over 16 locked runs, 16 reset seeds and the 40 fault cases (lock-step); the locked bench passes unchanged; the fault bench's 40 cases give 1.6's outcome | `make power-lockstep`, sign-off bench, `make power-faults-compare` |
| Coverage, mutants | 98.6% / 97.7%; 26 of 30, 19 of 20 | 98.57% / 96.24%; 27 of 30, 19 of 20 | sign-off coverage and mutants on the patched RTL |

CI (`.ci/run` in a clean clone of commit b7fd265, with an empty HOME)
passed in 27 min 31 s beside a layout trial of eight threads on the same
machine; it built revision 1.7's layout, with the sizing stage, to a final
DEF of sha256 cb8d9b31... No idle-machine time has been taken yet. On that
layout, sign-off's checks but the decks, coverage, mutants and the frozen
check (1.6's layout was not built in that clone) read 64.36 mW of workload
power and pass but one: the electrical check finds `rebuffer24443/X` at
302.1 fF against 300 fF at the slow corner. Trial t14, the same layout
without the sizing stage, passes it (64.47 mW, setup +0.271 ns, hold
+0.032 ns): the sizing stage reroutes 3,044 nets and judges their limits
on the routed layout's parasitics, which sign-off's reading of the new
wires exceeds. A check of the nets into each resized cell refused one
more cell and did not change that, so the final layout is now finished
from the ECO's database and the sizing stage runs as `make
power-downsize` with its report only (power plan, Sizing down after
routing).

CI of commit 39d448c, whose final layout is finished from the ECO's
database, passed in 26 min 22 s in a clean clone started on an idle
machine, over the 25 minutes that CI should take there; its final DEF
(sha256 40ea2880...) is byte for byte trial t14's, the figures of which
stand in the table above but for t13's power, setup and hold (t14: 64.47
mW, +0.271 ns, +0.032 ns). The lock-step comparison, about 14 minutes on
four jobs beside the layout, is the largest share that CI could move to
the release run.

A whole sign-off run of `darling_oxi_power` (without `--record`) on that
layout, in the same clone with release 1.6's final DEF of r21 for the
frozen check, passed 30 checks, DRC with the kit's extra rules (67 min)
and LVS, coverage, mutants, equivalence, rtl, gatesim, frozen, slack
(setup +0.271 ns, hold +0.032 ns), electrical, clocks, power and the goals
among them: 64.473 mW of workload power, of which 37.5 uW leakage, and a
static drop of 0.05% (0.62 mV) on VSS. It ended SIGNOFF FAIL on its record
check alone, since `runs/signoff.csv` has no row of `darling_oxi_power`
until a run with `--record`: it is no sign-off, and the release runs with
`--record` and `--release` from a clean checkout are still to be made.

Open items of revision 1.7: the whole sign-off of `darling_oxi_power`
with `--record` and `--release` from a clean checkout; the clock check by
group, which trial t13 misses at the slow corner in its register group
(2.203 to 2.629 ns, spread 0.426 ns, against 2.10 to 2.55 ns and 0.30 ns),
port group (spread 0.325 against 0.25 ns) and read group (2.504 against
2.500 ns), and at the fast corner in the register spread (0.201 against
0.200 ns), while lanes 20 and 21's first stage, release 1.6's miss, now
passes (design review, Revision 1.7 review, P3); the placed centre and
north-east regions at 83.5% and 82.1% against the 82% bar (south-west
80.0%, where 1.6 missed all three); the memory test's power over the grid's
plan, with the schedules that would bring it within (power plan, Memory
test power and drop); and the hand-off views, whose SDC is now written a
corner at a time (the cause of 1.6's 0.649 ps, traced to one reference
register chosen for both corners, is in the release notes' limitations of
1.6 and the plan's Layout section).

## Releases

The following table lists the releases. Each was signed off by the run
whose record is named, from the commit given, and is rebuilt and signed off
again by its make target, which builds the layouts it stands on. The
release notes give each one's figures, limitations and CI runs.

| Version | What it is | Configuration | Run record | Commit | Make target |
|---|---|---|---|---|---|
| 1.0 | first layout, 111 MHz, 3,222 x 2,148 um | `signoff/darling_oxi.toml` | r08 | e5cc032 | `make signoff` |
| 1.1 | `MOTION` register at 0x008, an ECO on 1.0's layout | `signoff/darling_oxi_motion.toml` | r10 | 7640375 | `make eco-motion-signoff` |
| 1.2 | 1.1's RTL in a 9% smaller die, 3,072 x 2,048 um | `signoff/darling_oxi_compact.toml` | r12 | 7df558c | `make compact-signoff` |
| 1.3 | 125 MHz speed grade of 1.1's RTL in 1.2's outline | `signoff/darling_oxi_125.toml` | r15 | 0a5bbbd | `make grade-signoff` |
| 1.4 | 1.3's layout with 113 groups of spare cells, so that the next change can be made in the metal layers alone | `signoff/darling_oxi_spare.toml` | r17 | 9c15500 | `make spare-signoff` |
| 1.5 | `CTRL` register whose `BLANK` bit hides the overlay, made on 1.4's spares in the metal layers alone | `signoff/darling_oxi_blank.toml` | r19 | d004276 | `make blank-signoff` |
| 1.6 | memory built-in self-test of the twelve SRAMs, in a new layout of the 125 MHz grade with 1.5's ports and pins | `signoff/darling_oxi_mbist.toml` | r21 | 9c42089 | `make mbist-signoff` |

Each sign-off target runs the whole sign-off of its configuration and then
the project's own checks of its layout. The matching views target (`make
views`, `make eco-motion-views`, `make compact-views`, `make grade-views`,
`make spare-views`, `make blank-views`, `make mbist-views`) writes the hand-off views under
`build/` and reads them back, except for release 1.0, whose views `make
views-check` reads back. The Darling-OXI integration notes describe the
macro at its boundary, release by release.

## Build and test

The test command is `make -j4 test`, which `.ci/run` calls. It runs the
sign-off command's lock, design, bench, coverage and mutant checks of
releases 1.0 and 1.1, the full-field testbench runs of both (`make
bench-long` and `make eco-motion-bench-long`), the unit testbench of the
search and the bench of release 1.2, the benches at the grade's period,
the benches of 1.5 and 1.6 with 1.6's fault bench, and revision 1.7's
bench, fault bench and its comparison with 1.6, gate checks and lock-step
comparison with 1.6. It builds one layout, revision 1.7's, with its early,
floorplan, region, layout, spare and equivalence checks. The layouts of
releases 1.0 to 1.6 are rebuilt by their own sign-off targets only (`make
signoff`, `eco-motion-signoff`, `compact-signoff`, `grade-signoff`,
`spare-signoff`, `blank-signoff`, `mbist-signoff`). The release notes give
how long CI took.

A full run writes about 15 GB into `build/`. `.ci/run` prints the free
space before it starts and warns below 16 GB, because a run that fills the
disk stops with "No space left on device".

The repository needs the installed `signoff` command, which is the
project's sign-off, the tools listed in `tools/README.rst`, OpenROAD,
OpenSTA, KLayout, Verilator (which the sign-off command runs the testbench
in), Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Tools

The tools that run synthesis, place and route, simulation and equivalence
are named in `tools/README.rst` (Darling-OXI tools), with their versions,
the step each one runs, and every script and command line that is specific
to them. The rest of the repository speaks of synthesis, the router and
the simulator.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file |
| `tb/`, `tests/` | testbench, generated case sets at 9.009 and 8.0 ns and their generator, unit, scan and reset tests, and the self tests of the TopMetal2, spare and mask checks |
| `model/` | bit-exact reference model |
| `eco/motion/` | the patch, scripts and make targets of the revision 1.1 ECO |
| `mbist/` | revision 1.6's new RTL modules, its RTL patch and make targets; `mbist/bench/` its testbench patch, the fault bench with the SRAM models with an optional fault, the independent March model and the hand-planted mutants |
| `power/` | revision 1.7's RTL patch and make targets; `power/bench/` the lock-step comparison with 1.6, the gate checks and unit bench, the fault bench's comparison with 1.6 and the memory test's case set with video stopped |
| `eco/blank/` | revision 1.5's RTL and testbench patches, the gate-level patch, the metal-only stage (spare access, mapping, connection, routing with every other wire held, splice), slack and congestion comparisons and make targets |
| `constraints/` | SDC by mode (`func`, `shift`); `constraints/grade_125/` the 125 MHz grade's functional constraints |
| `flow/` | layout stages from floorplan to GDS, the clock plan, capture placement and unit gathering steps of derivatives and the clock check; `flow/compact/` holds the settings, SRAM and pin placement and make targets of revision 1.2, `flow/grade_125/` the settings and clock targets of revision 1.3, `flow/spare/` the spare mix, units of focus, stage and make targets of revision 1.4, `flow/power/` the settings and sizing stage of revision 1.7 |
| `scripts/` | floorplan, scan, target, clock group, TopMetal2 and spare checks, the spare planner, the mask change list, the spare and change pictures and the power breakdown |
| `grade/` | make targets of the 125 MHz grade's bench, layout, sign-off, checks and views, its stage reports, and the timing study by path class |
| `signoff/` | sign-off configurations of the eight revisions, the memory test's power configurations and the locked limits |
| `doc/` | specification, interface, design review, ECO plan, compact outline plan, 125 MHz grade plan, spare-cell plan, revision 1.5 change plan, revision 1.6 memory test plan, revision 1.7 power plan, integration notes, release notes |
| `runs/` | run table, run records and the layout pictures of the releases |
| `tools/` | tool-specific scripts and command lines |
