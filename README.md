# Darling-OXI

Darling-OXI is the oxygen-saturation imaging engine of a frame-sequential
endoscope camera processor. It matches each 8 x 8 block of the live
narrowband (473 nm) field against the replayed white-light green channel by
a full SAD search, reads the white-light pixels at the best offset, maps the
two log ratios through a calibration table, and sends a smoothed RGBA
overlay out one pixel per cycle, exactly 24 line periods after the pixel
came in. It is hardened as one flat IHP SG13G2 macro, `darling_oxi`, at
111 MHz, with 24 SAD lanes, about 100,000 standard cells and twelve SRAMs.

![Routed layout of run r04](runs/darling_oxi.png)

The macro is signed off: the whole sign-off run with `--record` on the
layout of run r04 gave SIGNOFF PASS, and the project's own checks (scan
shift, four-state reset, layout and targets) passed after it. Every figure
below names the run that made it.

## Status

The following table gives each target of the specification against the
measured result. Sign-off figures are from the whole sign-off run on the
layout of run r04 (commit 705daa5).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 111 MHz (9.009 ns), setup at the slow corner, 5% OCV, 270 ps | setup WNS +1.038 ns (func), +2.545 ns (shift) | sign-off, run r04 |
| Hold | slow and fast corners, 50 ps | +0.038 ns at the fast corner, +0.239 ns at the slow corner | sign-off, run r04 |
| Overlay latency | exactly 39,504 cycles | 39,504 on every beat of the workload run | sign-off bench, run r04 |
| Overlay throughput | 960 beats in every line | 960 | sign-off bench, run r04 |
| Die | 3:2, under 7 mm2 | 3,222 x 2,148 um, 6.921 mm2 | sign-off, run r04 |
| Starting utilization | 56% of the core less the SRAMs | 56.3% | run r02, commit 7981574 |
| Size | about 100,000 cells | 99,688 cells, 1.707 mm2 synthesized, 1.982 mm2 scanned | run r02, commit 7981574 |
| Lane count | 16 to 32 | 24 (search range -12 to +11 columns), frozen | run r02 |
| Window-to-lane network | worst net length and slack | 3,083 um at +1.282 ns; least slack +1.135 ns | run r04, final layout, slow corner, sign-off parasitics |
| SRAM read paths | positive slack | +1.037 to +1.437 ns | run r04, final layout, slow corner, sign-off parasitics |
| Static IR drop | 3% per rail | 0.05% (0.62 mV), fed at every TopMetal1 strap pin | sign-off, run r04 |
| Power | planned for 150 mW | 62.4 mW at the typical corner, workload run | sign-off, run r04 |
| DRC, LVS | clean, no waiver | 0 DRC markers, LVS clean | sign-off, run r04 |
| Placement, grid, macros, routing, antenna | clean | passed, 0 router violations | sign-off, run r04 |
| Layers | signals Metal1 to Metal5, TopMetal2 free | signals on Metal2 to Metal5, nothing on TopMetal2 | sign-off, run r04 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.7% lines, 97.9% branches; 29 of 30 and 19 of 20 caught, survivors listed in the specification | sign-off, run r04 |
| Scan | 16 chains, no clock mixed | 15 on core_clk (1,251 to 1,260 flops), 1 on pclk (78), every chain shifts | scan check, run r04 |
| Equivalence | netlists equal to the RTL | synthesized and final netlists proved | equivalence check, run r04 |

The design is flat, so the sign-off command's timing of the top is the flat
timing. The core_clk tree's insertion delay to its registers is 1.85 to
2.33 ns at the slow corner and 0.79 to 1.07 ns at the fast corner, without
OCV, on sign-off's parasitics of the final layout of run r04. The SRAMs are
clocked 0.28 ns (slow) and 0.04 ns (fast) ahead of the earliest register,
which the read paths use. The sign-off command reads 0.48 ns of skew.
The static IR drop is the macro's own: it is fed at every
TopMetal1 strap pin, where the chip's TopMetal2 grid joins it, so the
chip's own drop comes on top.

## Limitations

The following limits of the sign-off and of the project's own checks are
known.

| Item | Limit |
|---|---|
| Static IR drop | fed at every TopMetal1 strap pin, so the figure is the macro's own drop and the chip's grid adds to it |
| Parasitics | the kit has nominal extraction rules only, and sign-off takes minimum and maximum RC as 0.88 and 1.12 times their capacitance |
| Four-state reset check | on the final netlist, `scan_out` is left unchecked, because the last flop of a chain can be a data register without a reset. An inner register without a reset that loads a known value at the first clock edge inside the reset passes, because only the outputs are checked |
| Floorplan and scan target check | it does not read the starting utilization of 56%, which the target report holds from the floorplan stage's outline report |
| Clock tree | gated and SRAM branches are balanced coarsely: clock gates see 0.76 to 1.76 ns of latency at the slow corner, and sign-off reads 0.48 ns of skew |
| Mutants | two survivors, one that no output can show within the input contract and one that needs a full field, are listed with their reasons in the specification (Verification and sign-off) |

## Use

The test command is `make -j3 test`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, the unit testbench of the
search, the flow at full size through the GDS, the constraints check on the
placed design, the floorplan and scan target check, and equivalence of the
synthesized and final netlists with the RTL. The full-field testbench runs (field change, shortest field,
unclean start, long field) take about two minutes and stay outside the 40 s
budget of the sign-off bench, so they run in CI as `make bench-long`.
`make signoff` rebuilds the layout, runs the whole
sign-off and then the project's own checks (scan shift, four-state reset,
layout, clock tree and target reports, the last on sign-off's parasitics of
the final layout). `make views` writes the hand-off views (GDS,
LEF, Liberty at the slow and fast corners, netlist, SPEF of each corner and SDC) to
`build/darling_oxi/views`.

The repository needs the installed `signoff` command, which is the
project's sign-off, the tools listed in `tools/README.rst`, OpenROAD,
KLayout, Verilator and Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases and their generator, unit, scan and reset tests |
| `model/` | bit-exact reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages from floorplan to GDS |
| `scripts/` | floorplan, scan and target checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tools/` | tool-specific scripts and command lines |
