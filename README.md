# Darling-OXI

Darling-OXI is the oxygen-saturation imaging engine of a frame-sequential
endoscope camera processor. It matches each 8 x 8 block of the live
narrowband (473 nm) field against the replayed white-light green channel by
a full SAD search, reads the white-light pixels at the best offset, maps the
two log ratios through a calibration table, and sends a smoothed RGBA
overlay out one pixel per cycle, exactly 24 line periods after the pixel
came in. Revision 1.1 adds the `MOTION` register, which counts the blocks of
each field that the motion threshold suppressed. It is hardened as one flat
IHP SG13G2 macro, `darling_oxi`, at 111 MHz, with 24 SAD lanes, about
100,000 standard cells and twelve SRAMs.

![Routed layout of release 1.1, run r10](runs/darling_oxi.png)

Release 1.1 is signed off: run r10 built it from a clean checkout of commit
7640375 with an empty build folder. It rebuilt release 1.0, whose final DEF
is byte for byte that of run r08, applied the `MOTION` change as an ECO on
that layout, and gave SIGNOFF PASS on the ECO's configuration with
`--record` and again with `--release`. The project's own checks (scan
shift through every chain, four-state reset, layout, clock tree and
targets) passed on the ECO layout, and its hand-off views were built and
read back. Release 1.0 stays as it was built and can be rebuilt alone.
Every figure below names the run that made it.

## Status

The following table gives each target of the specification against the
measured result of release 1.1. Sign-off figures are from the whole
sign-off run r10 of the configuration `darling_oxi-motion` (commit
7640375), and the layout figures from the project's reports of the same
layout. Release 1.0's figures are in its section below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 111 MHz (9.009 ns), setup at the slow corner, 5% OCV, 270 ps | setup WNS +0.615 ns (func), +2.720 ns (shift) | sign-off, run r10 |
| Hold | slow and fast corners, 50 ps | +0.037 ns at the fast corner, +0.253 ns at the slow corner | sign-off, run r10 |
| Overlay latency | exactly 39,504 cycles | 39,504 on every beat of the workload run | sign-off bench, run r10 |
| Overlay throughput | 960 beats in every line | 960 | sign-off bench, run r10 |
| `MOTION` register | count of the blocks over the threshold, read after every field | every long run reads it after each field against the model, `+test=motion` across four fields with a mid-field threshold write, resets and reads across each update | `make eco-motion-bench-long`, CI at commit 7640375 |
| ECO | cells added 250 at most, none moved, 420 nets rerouted at most; ports, pins, pin order, outline and placement frozen | 194 added, 0 moved, 0 resized, 352 nets rerouted, 0 frozen changes | sign-off, run r10 |
| Die | 3:2, under 7 mm2, 6.886 to 6.955 mm2 at RTL freeze | 3,222 x 2,148 um, 6.921 mm2 | sign-off, run r10 |
| Starting utilization | 56% of the core less the SRAMs | 56.3% (the 1.0 floorplan), held by the target report from 55.9 to 56.5% | floorplan stage, run r08 |
| Size | about 100,000 cells | 99,876 cells synthesized from the patched RTL (1.0: 99,688) | sign-off, run r10 |
| Clock tree | register spread within the tree stage's 0.25 ns | 0.249 ns slow, 0.153 ns fast, every new register inside the 1.0 spread | clock tree reports, run r10, sign-off parasitics without OCV |
| Static IR drop | 3% per rail | 0.04% (0.51 mV), fed at every TopMetal1 strap pin | sign-off, run r10 |
| Power | planned for 150 mW | 62.8 mW at the typical corner, workload run | sign-off, run r10 |
| DRC, LVS | clean, no waiver | 0 DRC markers (density not checked), LVS clean | sign-off, run r10 |
| Placement, grid, macros, routing, antenna | clean | passed, 0 router violations | sign-off, run r10 |
| Layers | signals Metal1 to Metal5, TopMetal2 free | LEF identical to 1.0, nothing on TopMetal2 | views read back, run r10 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.5% lines, 97.7% branches; 29 of 30 and 19 of 20 caught, survivors listed in the specification | sign-off, run r10 |
| Scan | 16 chains, no clock mixed | 15 on core_clk (1,251 to 1,274 flops), 1 on pclk (78), every chain shifts | scan check, run r10 |
| Equivalence | netlists equal to the RTL | synthesized and ECO netlists proved equal to the patched RTL, the ECO netlist in functional mode; sign-off's own equivalence and RTL checks pass | equivalence check, run r09 and CI at commit 7640375; sign-off, run r10 |

The design is flat, so the sign-off command's timing of the top is the flat
timing. The static IR drop is the macro's own: it is fed at every TopMetal1
strap pin, where the chip's TopMetal2 grid joins it, so the chip's own drop
comes on top.

## Release 1.1

Release 1.1 is built from commit 7640375, and the commits after it change
only documents, run records and the recorded figures. It adds the read-only
`MOTION` register at 0x008 (interface specification, Motion count) as an
ECO on the released 1.0 layout, planned in `doc/eco_motion.rst`. The 1.0
RTL and scripts are unchanged, and the change is the patch
`eco/motion/motion.patch`, which make applies to a copy of the sources in
`build/eco_motion/src`. The ECO adds 194 cells, moves none and reroutes
352 nets, and the macro carries no spare cells, so it changes the base
layers. Its figures come from run r10, which ran `make
eco-motion-signoff-record`, `signoff run signoff/darling_oxi_motion.toml
--release` and `make eco-motion-views` in a clean checkout. The own
checks' last step, the clock report of the new registers, found no 1.0
clock report in that clean build, and passed in the same build once commit
f52f18e made the 1.0 report first. Every check passed and nothing is open,
so there is no `signoff/pending` file. The
hand-off is rebuilt with `make eco-motion-signoff` and then `make
eco-motion-views`, which writes the views to `build/eco_motion/views`. The
integration notes (`doc/integration.rst`) give the register, the chains and
the views of 1.1.

## Release 1.0

Release 1.0 is built from commit e5cc032 and was signed off on run r08. It
is rebuilt with `make signoff` and then `make views`, which writes GDS,
LEF, Liberty at the slow and fast corners, the final netlist, SPEF of each
corner and the SDC of each mode to `build/darling_oxi/views`. A clean
checkout of commit 4be3c9e, which has the same 1.0 sources and scripts,
ran `make signoff` again at the start of revision 1.1: SIGNOFF PASS with
30 checks passed and every own check passed, and its final DEF is byte for
byte that of run r08, as is the 1.0 DEF that run r10 built on the way to
the ECO. Its main figures are setup +0.617 ns at the slow corner, hold
+0.051 ns at the fast corner, power 62.6 mW, register spread 0.247 ns at
the slow corner, 98.7% line and 97.9% branch coverage, and 29 of 30 and 19
of 20 mutants caught.

## Limitations

The following limits of the sign-off, of the project's own checks and of
the hand-off are known.

| Item | Limit |
|---|---|
| Static IR drop | fed at every TopMetal1 strap pin, so the figure is the macro's own drop and the chip's grid adds to it |
| Parasitics | the kit has nominal extraction rules only, and sign-off takes minimum and maximum RC as 0.88 and 1.12 times their capacitance |
| Four-state reset check | on the final netlist, `scan_out` is left unchecked, because the last flop of a chain can be a data register without a reset. An inner register without a reset that loads a known value at the first clock edge inside the reset passes, because only the outputs are checked |
| Flow's own extraction | it reads setup about 0.17 ns better than sign-off's parasitics; the run table gives both |
| Clock tree | the 0.25 ns spread is met by 1 ps at the slow corner in 1.1 (3 ps in 1.0). The balanced tree took back skew that the window network had used, and setup fell from +1.038 to +0.617 ns in run r07 |
| Hold margin | 37 ps at the fast corner in 1.1, 14 ps less than in 1.0, on a 1.0 scan path whose capture leaf took two new flops (run r10) |
| `MOTION` count | the count of a field with an input error other than `SHORT_FIELD` is not specified beyond 0 to 8,160. The short runs never reach an update, so the count is checked only by the long runs, which are outside the sign-off bench's 40 s. The exact update edge and the exact edge at which a `THRESHOLD` write takes effect are bracketed by reads, not probed |
| ECO | the macro has no spare cells, so a later change cannot be metal-only. Equivalence of the ECO netlist is proved in functional mode, and its scan paths rest on the scan shift check |
| Hand-off timing read back | it runs in OpenSTA, since the router's timer read 68 ps apart from sign-off on the same views (tools/README.rst) |
| SRAM test | the SRAMs' BIST ports are tied off, so the chip has no test access to the memories |
| Mutants | two survivors, one that no output can show within the input contract and one that needs a full field, are listed with their reasons in the specification (Verification and sign-off) |

## Use

The test command is `make -j3 test`, which `.ci/run` calls. It runs the
sign-off command's lock, design, bench, coverage and mutant checks of both
revisions, the full-field testbench runs of both (`make bench-long` and
`make eco-motion-bench-long`), the unit testbench of the search, the flow at
full size through the GDS, the constraints check on the placed design, the
floorplan and scan target check, the layout check, the ECO on the flow's
database with its own layout check, and equivalence of the synthesized and
final netlists of both revisions with their RTL. `make signoff` rebuilds
the 1.0 layout, runs the whole sign-off and then the project's own checks,
and `make views` and `make views-check` write and read back its hand-off
views. `make eco-motion-signoff`, `make eco-motion-views` and the other
`eco-motion` targets in `eco/motion/eco.mk` do the same for release 1.1.

The repository needs the installed `signoff` command, which is the
project's sign-off, the tools listed in `tools/README.rst`, OpenROAD,
OpenSTA, KLayout, Verilator (which the sign-off command runs the testbench
in), Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file |
| `tb/`, `tests/` | testbench, generated cases and their generator, unit, scan and reset tests |
| `model/` | bit-exact reference model |
| `eco/motion/` | the patch, scripts and make targets of the revision 1.1 ECO |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages from floorplan to GDS |
| `scripts/` | floorplan, scan and target checks |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `doc/` | specification, interface, design review, ECO plan, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tools/` | tool-specific scripts and command lines |
