# Darling-OXI

Darling-OXI is the oxygen-saturation imaging engine of a frame-sequential
endoscope camera processor. It matches each 8 x 8 block of the live
narrowband (473 nm) field against the replayed white-light green channel by
a full SAD search, reads the white-light pixels at the best offset, maps the
two log ratios through a calibration table, and sends a smoothed RGBA
overlay out one pixel per cycle, exactly 24 line periods after the pixel
came in. It is hardened as one flat IHP SG13G2 macro, `darling_oxi`, at
111 MHz (releases 1.0 to 1.2) or 125 MHz (releases 1.3 to 1.6.1), with 24
SAD lanes, about 100,000 standard cells and twelve SRAMs. From release 1.6
the host can test the twelve SRAMs at speed with a memory built-in
self-test. Release 1.6.1 repairs two defects of release 1.6 in a new
layout. Revision 1.7, on hold and not released, lowers the workload power
by clock gating.

![Routed layout of release 1.6.1, run r24](runs/darling_oxi_repair.png)

## Status

Release 1.6.1 is the newest release. It is release 1.6 with two repairs,
laid out afresh in 1.6's outline with 1.6's ports and pins. A core write
that ended with `apb_pslverr` could land when `presetn` rose a few `pclk`
cycles before `core_rst_n`; the `pclk` half now holds a core access until
its copies of the core reset and of the acknowledge have sampled the core
half at two edges after the APB reset. A length error on a white-light row
0 that began before a field start reached no field from idle and the old
field while running; it is now charged to line 0 of the new field (Darling-OXI
oxygen-saturation engine specification, Field starts and engine state).
Run r24 built it from a clean checkout of commit e00dff7 with an empty
build folder. The following table gives each target of the specification
against the measured result of release 1.6.1. Sign-off figures are from
the whole sign-off run r24 of the configuration `darling_oxi_repair`, and
the layout figures from the project's reports of the same layout. The
[Darling-OXI release notes](doc/release_notes.rst) give the change, its
limitations and the figures of releases 1.6 to 1.0.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 125 MHz (8.0 ns), setup at the slow corner, 5% OCV, 270 ps | setup WNS +0.264 ns (func), the line store's read into its output flop; in shift +2.495 ns on the core reset pin's recovery check | sign-off, run r24 |
| Hold | slow and fast corners, 50 ps | +0.043 ns at the fast corner, +0.255 ns at the slow corner | sign-off, run r24 |
| APB clock, scan shift | `pclk` 50 MHz, shift 50 MHz | met in both modes at every corner | sign-off, run r24 |
| Port budgets | in ns, as specified | 1.3's constraints; crossings bounded by one 8.0 ns period | sign-off sdc and constrained checks, run r24 |
| Overlay latency | exactly 39,504 cycles | 39,504 on every beat of the workload run at 8.0 ns, and of the video run after a memory test and the core reset | sign-off bench, run r24 |
| Overlay throughput | 960 beats in every line | 960 | sign-off bench, run r24 |
| Resets | interface specification, Resets: a failed access never lands | with `core_rst_n` released 0 to 120 ns after `presetn` in 2 ns steps, 366 `THRESHOLD` and `START` writes from the first three `pclk` cycles: every failed write left its register as it was, every completed one landed (release 1.6: 96 failed writes landed) | sign-off bench run `reset_order`, run r24 |
| Input checks | specification, Field starts and engine state: an error on a white-light row 0 begun up to 64 cycles before a clean start is charged to line 0 | `LINE_LENGTH` set and row 0 at alpha zero from idle (five cases) and right after a complete field (release 1.6: no bit, alpha 255) | sign-off bench run `row0_cut`, run r24; full-field run `row0_field` (`make repair-bench-long`) |
| Memory test | interface specification, revision 1.6 | every memory test run of the testbench passes, as in 1.6 | sign-off bench, run r24 |
| Function | release 1.6's with the two repairs | final netlist proved equal to the synthesized and to the patched RTL | sign-off equiv and rtl, equivalence check, run r24 |
| Boundary | release 1.6's ports, pins, pin order and outline | the same, compared against 1.6's final DEF | sign-off frozen, run r24 |
| Spare cells | open outputs, every register within 200 um of a complete group | 109 groups, 2,725 spares, every output open; farthest register 200.0 um, on the bar | spare check with its reach, run r24 |
| Die | 3:2, at most 6,300,000 um2, release 1.2's outline | 3,072 x 2,048 um, 6,291,456 um2 | sign-off goals, run r24 |
| Size | about 100,000 cells | 102,824 cells synthesized (1.6: 102,639), 124,323 placed | sign-off, run r24 |
| Clock plan | the grade plan's windows by sink group, SRAM lead, lane offset | the 26 SRAM clock pins in their window at every corner; missed at the slow corner: lanes' first stage from 2.213 ns against 2.300 ns, launch registers from 2.078 ns against 2.100 ns, registers 1.998 to 2.351 ns against 2.100 ns and a 0.300 ns spread; at the fast corner the lanes' first stage from 0.996 ns against 1.000 ns (listed) | clock check, run r24 |
| Clock-tree slew | register clock pins at most 150 ps at the typical corner | 141 ps | sign-off clocks, run r24 |
| Static IR drop | 3% per rail | workload 0.069% (0.83 mV); memory test 0.101% (1.21 mV) | sign-off, run r24; test drop in the work tree on r24's layout |
| Power | planned for 150 mW | workload 79.70 mW at 125 MHz, typical corner, of which 37.5 uW leakage; memory test 232.2 mW, of which the SRAMs 140.0 mW | sign-off, run r24; test power in the work tree on r24's layout |
| DRC, LVS | clean, no waiver | 0 DRC markers with the kit's extra rules (density not checked), LVS clean | sign-off, run r24 |
| Placement, grid, macros, routing, antenna | clean | passed, 0 router violations | sign-off, run r24 |
| Layers | signals Metal1 to Metal5, TopMetal2 free | nothing on TopMetal2 | TopMetal2 check, run r24 |
| Hand-off views | read back against sign-off within 0.5 ps | each mode's SDC written once a corner, within 0.159 ps at every mode and corner; LEF and Liberty match the plan; 2,725 spares in the map and the netlist | `make repair-views` on r24's layout |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.6% lines, 97.7% branches; 26 of 30 and 19 of 20 caught | sign-off, run r24 |
| Scan | 16 chains, no clock mixed | 16 chains through every new flop, 1,340 flops on 14 `core_clk` chains, 1,332 on the fifteenth and 80 on the `pclk` chain, every chain shifts; 109 spare flops on no chain | scan check, floorplan and scan check, run r24 |

The design is flat, so the sign-off command's timing of the top is the flat
timing. The static IR drop is the macro's own. It is fed at every TopMetal1
strap pin, where the chip's TopMetal2 grid joins it, so the chip's own drop
comes on top.

Two bars of the project's own checks are missed and listed in
`signoff/pending` and in the release notes (Release 1.6.1, Limitations). The clock check by group misses the
windows above, by up to 102 ps and with a register spread 52 ps over its
bar, against release 1.6's 23 and 3 ps: the early clock leaves are already
the smallest buffer that keeps the sink slew, and no attempt was made on
this layout. The placed centre and north-east regions are 83.1% and 82.6%
full against the plan's 82% bar, because the test logic fills release
1.2's fixed outline (1.6 missed three regions). The testbench's row 0 runs
follow the specification, which charges a white-light row 0 alone; the
reference model also charges a length error on a narrowband line or on a
later white-light row that begins in the 64 cycles before a start, which
the RTL does not, and no run covers it.

The following table compares release 1.6.1 with release 1.6.

| Figure | Release 1.6 (r21) | Release 1.6.1 (r24) |
|---|---|---|
| Setup WNS, func, slow | +0.278 ns | +0.264 ns |
| Hold WNS, fast | +0.040 ns | +0.043 ns |
| Power, typical corner, workload | 78.79 mW | 79.70 mW |
| Power, typical corner, memory test | 231.1 mW | 232.2 mW |
| Static IR drop, workload | 0.126% (1.51 mV) | 0.069% (0.83 mV) |
| Static IR drop, memory test | 0.116% (1.39 mV) | 0.101% (1.21 mV) |
| Cells synthesized | 102,639 | 102,824 |
| Cells placed | 123,795 | 124,323 |
| Flops on the scan chains | 20,163 | 20,172 |
| Spare groups, spares | 114, 2,850 | 109, 2,725 |
| Placed regions centre, south-west, north-east | 83.0%, 82.4%, 82.6% | 83.1%, 78.9%, 82.6% |

## Revision 1.7, on hold

Revision 1.7 puts 2,512 flops that release 1.6 clocks in every cycle
behind 64 new clock gates and lays the grade out afresh
([Darling-OXI revision 1.7 power plan](doc/power.rst)). It is on hold and
not signed off. On its last layout (CI of commit 39d448c, record r23) a
whole sign-off run without `--record` passed 30 checks, with 64.47 mW of
workload power against 1.6's 78.79 mW, setup +0.271 ns and hold +0.032 ns,
and failed only its record check. Its open items are the release runs, the
clock check by group, two placed regions over the 82% bar, the memory
test's power over the grid's plan and the hand-off views (power plan). When
it resumes it takes release 1.6.1's repairs. CI runs its bench alone; `make
power-ci` runs the rest of its checks and its layout, as CI did up to
commit b8decbf.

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
| 1.6.1 | 1.6 with two repairs (a failed APB write that landed after the resets' release, an error on white-light row 0 before a field start that reached no field), in a new layout with 1.6's ports and pins | `signoff/darling_oxi_repair.toml` | r24 | e00dff7 | `make repair-signoff` |

Each sign-off target runs the whole sign-off of its configuration and then
the project's own checks of its layout. The matching views target (`make
views`, `make eco-motion-views`, `make compact-views`, `make grade-views`,
`make spare-views`, `make blank-views`, `make mbist-views`, `make
repair-views`) writes the hand-off views under
`build/` and reads them back, except for release 1.0, whose views `make
views-check` reads back. The Darling-OXI integration notes describe the
macro at its boundary, release by release.

## Build and test

The test command is `make -j4 test`, which `.ci/run` calls. It runs the
sign-off command's lock, design, bench, coverage and mutant checks of
releases 1.0 and 1.1, the full-field testbench runs of both (`make
bench-long` and `make eco-motion-bench-long`), the unit testbench of the
search and the bench of release 1.2, the benches at the grade's period,
the benches of 1.5 and 1.6 with 1.6's fault bench, release 1.6.1's bench
with its full-field runs (`make repair-bench-long`), and revision 1.7's
bench. It builds one layout, release 1.6.1's, with its early, floorplan,
region, layout, spare and equivalence checks. The layouts of releases 1.0
to 1.6 are rebuilt by their own sign-off targets only (`make signoff`,
`eco-motion-signoff`, `compact-signoff`, `grade-signoff`, `spare-signoff`,
`blank-signoff`, `mbist-signoff`). Revision 1.7's fault bench, gate
checks, lock-step comparison and layout, which CI ran up to commit
b8decbf, run by `make power-ci`. The release notes give how long CI took.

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
| `repair/` | release 1.6.1's RTL patch and make targets; `repair/bench/` its testbench patch and the hand-planted mutants of the repaired logic |
| `power/` | revision 1.7's RTL patch and make targets; `power/bench/` the lock-step comparison with 1.6, the gate checks and unit bench, the fault bench's comparison with 1.6 and the memory test's case set with video stopped |
| `eco/blank/` | revision 1.5's RTL and testbench patches, the gate-level patch, the metal-only stage (spare access, mapping, connection, routing with every other wire held, splice), slack and congestion comparisons and make targets |
| `constraints/` | SDC by mode (`func`, `shift`); `constraints/grade_125/` the 125 MHz grade's functional constraints |
| `flow/` | layout stages from floorplan to GDS, the clock plan, capture placement and unit gathering steps of derivatives and the clock check; `flow/compact/` holds the settings, SRAM and pin placement and make targets of revision 1.2, `flow/grade_125/` the settings and clock targets of revision 1.3, `flow/spare/` the spare mix, units of focus, stage and make targets of revision 1.4, `flow/power/` the settings and sizing stage of revision 1.7, `flow/repair/` the spare pockets and routed repairs of release 1.6.1 |
| `scripts/` | floorplan, scan, target, clock group, TopMetal2 and spare checks, the spare planner, the mask change list, the spare and change pictures and the power breakdown |
| `grade/` | make targets of the 125 MHz grade's bench, layout, sign-off, checks and views, its stage reports, and the timing study by path class |
| `signoff/` | sign-off configurations of the nine revisions, the memory test's power configurations and the locked limits |
| `doc/` | specification, interface, design review, ECO plan, compact outline plan, 125 MHz grade plan, spare-cell plan, revision 1.5 change plan, revision 1.6 memory test plan, revision 1.7 power plan, integration notes, release notes |
| `runs/` | run table, run records and the layout pictures of the releases |
| `tools/` | tool-specific scripts and command lines |
