# Darling-OXI

Darling-OXI is the oxygen-saturation imaging engine of a frame-sequential
endoscope camera processor. It matches each 8 x 8 block of the live
narrowband (473 nm) field against the replayed white-light green channel by
a full SAD search, reads the white-light pixels at the best offset, maps the
two log ratios through a calibration table, and sends a smoothed RGBA
overlay out one pixel per cycle, exactly 24 line periods after the pixel
came in. It is hardened as one flat IHP SG13G2 macro, `darling_oxi`, at
111 MHz (releases 1.0 to 1.2) or 125 MHz (releases 1.3 to 1.5), with 24 SAD
lanes, about 100,000 standard cells and twelve SRAMs.

![Routed layout of release 1.5 with its changed nets drawn in yellow and its eight used spares ringed, run r19](runs/darling_oxi_blank.png)

## Status

Release 1.5 is the newest release. Run r19 signed it off from a clean
checkout of commit d004276 with an empty build folder. The following table
gives each target of the specification against the measured result of
release 1.5. Sign-off figures are from the whole sign-off run r19 of the
configuration `darling_oxi_blank` (commit d004276), and the layout figures
from the project's reports of the same layout. The
[Darling-OXI release notes](doc/release_notes.rst) give the change, its
limitations and the figures of releases 1.4 to 1.0.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 125 MHz (8.0 ns), setup at the slow corner, 5% OCV, 270 ps | setup WNS +0.302 ns (func), 1.4's path; +0.636 ns on the worst path through the change; in shift +2.998 ns on the core reset pin's recovery check, as in 1.4 | sign-off, run r19; slack through the changed nets |
| Hold | slow and fast corners, 50 ps | +0.050 ns at the fast corner, +0.246 ns at the slow corner; +0.155 ns on the worst changed net | sign-off, run r19 |
| APB clock, scan shift | `pclk` 50 MHz, shift 50 MHz | met in both modes at every corner | sign-off, run r19 |
| Port budgets | in ns, as specified | 1.3's constraints; crossings bounded by one 8.0 ns period | sign-off sdc and constrained checks, run r19 |
| Overlay latency | exactly 39,504 cycles | 39,504 on every beat of the workload run at 8.0 ns, with `BLANK` set and cleared in it | sign-off bench, run r19 |
| Overlay throughput | 960 beats in every line | 960 | sign-off bench, run r19 |
| `CTRL` and `BLANK` | interface specification, revision 1.5: the exact beat of every change, both resets, the map | every short and long run of the revision 1.5 testbench passes, the exact beat checked in both directions in mid-line and at pixel (0, 0) of a field | sign-off bench, run r19; full-field runs |
| Function | release 1.1's with revision 1.5's patch, cycle for cycle | final netlist proved equal to the resynthesized patched RTL and to the patched RTL | sign-off equiv and rtl, equivalence check, run r19 |
| Metal-only change | no cell added, removed, moved or resized, fill unchanged; changed nets alone rerouted | 0 cells added, moved, removed or resized; base layers, ports, pins, pin order and outline 1.4's; 28 nets rerouted, every other net's wiring 1.4's text for text | sign-off frozen against 1.4's final DEF, splice check, run r19 |
| Masks | no layer below Metal1's wiring changed | 8 masks differ: Via1 to Via4 and Metal2 to Metal5; no base layer, and Metal1, TopMetal1 and TopMetal2 the same | mask change list, run r19 |
| Spare cells | the change on 1.4's spares | 8 spares used (6 in g000, 1 in g076, 1 in g058); 2,640 left free, 177 shut in by 1.4's wiring | spare check with the used spares, run r19 |
| Die | 3:2, at most 6,300,000 um2, release 1.2's outline | 3,072 x 2,048 um, 6,291,456 um2 | sign-off goals, run r19 |
| Pins | release 1.2's edges and order | 1.4's pins, unchanged | sign-off frozen (pins and pin order), run r19 |
| Size | about 100,000 cells | 98,966 cells synthesized from the patched RTL, 119,377 placed, as 1.4 | sign-off, run r19 |
| Clock plan | the grade plan's windows by sink group, SRAM lead, lane offset | every group in its window at the slow, typical and fast corners, the new flop among the registers | clock check, run r19, sign-off parasitics without OCV |
| Clock-tree slew | register clock pins at most 150 ps at the typical corner | 136 ps, as in 1.4 | sign-off clocks, clock check, run r19 |
| Static IR drop | 3% per rail | 0.074% (0.88 mV), fed at every TopMetal1 strap pin | sign-off, run r19 |
| Power | planned for 150 mW | 70.97 mW at 125 MHz, typical corner, workload run, of which 36.1 uW leakage | sign-off, run r19 |
| DRC, LVS | clean, no waiver | 0 DRC markers with the kit's extra rules (density not checked), LVS clean | sign-off, run r19 |
| Placement, grid, macros, routing, antenna | clean | passed, 0 router violations | sign-off, run r19 |
| Layers | signals Metal1 to Metal5, TopMetal2 free | nothing on TopMetal2 | TopMetal2 check, views read back, run r19 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.5% lines, 97.7% branches; 29 of 30 and 19 of 20 caught | sign-off, run r19 |
| Scan | 16 chains, no clock mixed | 1.4's chains with the new flop on chain 14 (1,251 flops), every chain shifts; 112 spare flops on no chain | scan check, floorplan and scan check, run r19 |

The design is flat, so the sign-off command's timing of the top is the flat
timing. The static IR drop is the macro's own. It is fed at every TopMetal1
strap pin, where the chip's TopMetal2 grid joins it, so the chip's own drop
comes on top.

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

Each sign-off target runs the whole sign-off of its configuration and then
the project's own checks of its layout. The matching views target (`make
views`, `make eco-motion-views`, `make compact-views`, `make grade-views`,
`make spare-views`, `make blank-views`) writes the hand-off views under
`build/` and reads them back, except for release 1.0, whose views `make
views-check` reads back. The Darling-OXI integration notes describe the
macro at its boundary, release by release.

## Build and test

The test command is `make -j4 test`, which `.ci/run` calls. It runs the
sign-off command's lock, design, bench, coverage and mutant checks of
releases 1.0 and 1.1, the full-field testbench runs of both (`make
bench-long` and `make eco-motion-bench-long`), the unit testbench of the
search, the flow at full size through the GDS, the constraints check on the
placed design, the floorplan and scan target check, the layout check, the
ECO on the flow's database with its own layout check, and equivalence of
the synthesized and final netlists of both releases with their RTL. It
also builds the layouts of releases 1.2 to 1.5 and runs the checks that
the release notes list for each, so every release's layout is rebuilt in
CI. The release notes also give how long CI took.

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
| `eco/blank/` | revision 1.5's RTL and testbench patches, the gate-level patch, the metal-only stage (spare access, mapping, connection, routing with every other wire held, splice), slack and congestion comparisons and make targets |
| `constraints/` | SDC by mode (`func`, `shift`); `constraints/grade_125/` the 125 MHz grade's functional constraints |
| `flow/` | layout stages from floorplan to GDS, the clock plan, capture placement and unit gathering steps of derivatives and the clock check; `flow/compact/` holds the settings, SRAM and pin placement and make targets of revision 1.2, `flow/grade_125/` the settings and clock targets of revision 1.3, `flow/spare/` the spare mix, units of focus, stage and make targets of revision 1.4 |
| `scripts/` | floorplan, scan, target, clock group, TopMetal2 and spare checks, the spare planner, the mask change list and the spare and change pictures |
| `grade/` | make targets of the 125 MHz grade's bench, layout, sign-off, checks and views, its stage reports, and the timing study by path class |
| `signoff/` | sign-off configurations of the six revisions and the locked limits |
| `doc/` | specification, interface, design review, ECO plan, compact outline plan, 125 MHz grade plan, spare-cell plan, revision 1.5 change plan, integration notes, release notes |
| `runs/` | run table, run records and the layout pictures of the releases |
| `tools/` | tool-specific scripts and command lines |
