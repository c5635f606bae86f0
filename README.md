# Darling-OXI

Darling-OXI is the oxygen-saturation imaging engine of a frame-sequential
endoscope camera processor. It matches each 8 x 8 block of the live
narrowband (473 nm) field against the replayed white-light green channel by
a full SAD search, reads the white-light pixels at the best offset, maps the
two log ratios through a calibration table, and sends a smoothed RGBA
overlay out one pixel per cycle, exactly 24 line periods after the pixel
came in. It is hardened as one flat IHP SG13G2 macro, `darling_oxi`, at
111 MHz, with 24 SAD lanes, about 100,000 standard cells and twelve SRAMs.

![Routed layout of run r08](runs/darling_oxi.png)

Release 1.0 is signed off: the whole sign-off run on the layout of run r08,
built from a clean checkout of commit e5cc032, gave SIGNOFF PASS with
`--record` and again with `--release`. The project's own checks (scan
shift, four-state reset, layout, clock tree and targets) passed after it,
and the hand-off views were built and read back. Every figure below names
the run that made it.

## Status

The following table gives each target of the specification against the
measured result. Sign-off figures are from the whole sign-off run r08
(commit e5cc032), and the layout figures from the project's reports of the
same layout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock | 111 MHz (9.009 ns), setup at the slow corner, 5% OCV, 270 ps | setup WNS +0.617 ns (func), +2.751 ns (shift) | sign-off, run r08 |
| Hold | slow and fast corners, 50 ps | +0.051 ns at the fast corner, +0.253 ns at the slow corner | sign-off, run r08 |
| Overlay latency | exactly 39,504 cycles | 39,504 on every beat of the workload run | sign-off bench, run r08 |
| Overlay throughput | 960 beats in every line | 960 | sign-off bench, run r08 |
| Die | 3:2, under 7 mm2, 6.886 to 6.955 mm2 at RTL freeze | 3,222 x 2,148 um, 6.921 mm2 | sign-off, run r08 |
| Starting utilization | 56% of the core less the SRAMs | 56.3%, held by the target report from 55.9 to 56.5% | floorplan stage, run r08 |
| Size | about 100,000 cells | 99,688 cells, 1.707 mm2 synthesized, 1.982 mm2 scanned | trial synthesis at RTL freeze, run r02 (commit 7981574); the same in run r08 |
| Lane count | 16 to 32 | 24 (search range -12 to +11 columns), frozen at RTL freeze | run r02 |
| Window-to-lane network | worst net length and slack at the slow corner | longest routed network 3,243 um (3,141 um of pin-box span, 1,670 um reach) at +0.851 ns; least slack +0.616 ns | final window report, run r08, sign-off parasitics |
| SRAM read paths | positive slack | +0.774 to +1.234 ns | final reports, run r08, sign-off parasitics |
| Clock tree | register spread within the tree stage's 0.25 ns | 0.247 ns slow, 0.153 ns fast; insertion delay 2.015 to 2.262 ns slow, 0.878 to 1.030 ns fast | clock tree report, run r08, sign-off parasitics without OCV |
| Static IR drop | 3% per rail | 0.04% (0.51 mV), fed at every TopMetal1 strap pin | sign-off, run r08 |
| Power | planned for 150 mW | 62.6 mW at the typical corner, workload run | sign-off, run r08 |
| DRC, LVS | clean, no waiver | 0 DRC markers over the 862 rules that the kit's deck ran (density not checked), LVS clean | sign-off, run r08 |
| Placement, grid, macros, routing, antenna | clean | passed, 0 router violations | sign-off, run r08 |
| Layers | signals Metal1 to Metal5, TopMetal2 free | signals on Metal2 to Metal5, nothing on TopMetal2 | sign-off, run r08; LEF read back |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.7% lines, 97.9% branches; 29 of 30 and 19 of 20 caught, survivors listed in the specification | sign-off, run r08 |
| Scan | 16 chains, no clock mixed | 15 on core_clk (1,251 to 1,260 flops), 1 on pclk (78), every chain shifts | scan check, run r08 |
| Equivalence | netlists equal to the RTL | synthesized and final netlists proved | equivalence check, run r08 |

The design is flat, so the sign-off command's timing of the top is the flat
timing. The static IR drop is the macro's own: it is fed at every TopMetal1
strap pin, where the chip's TopMetal2 grid joins it, so the chip's own drop
comes on top. The window-to-lane figure is the routed wire of the nets of
one window register's network, read from the final database; the pin-box
span is given beside it, and the reach is the farthest lane pin from the
register.

## Release 1.0

Release 1.0 is built from commit e5cc032. The commits after it change
only documents, run records, the recorded figures and checks that neither
the layout nor the sign-off reads. Its figures come from run r08, which built
the layout from a clean checkout with an empty build folder and ran `make
signoff-record`, `signoff run signoff/darling_oxi.toml --release`, `make
views` and `make views-check`. Every check passed and nothing is open, so
there is no `signoff/pending` file. What is limited is listed below. The
hand-off is rebuilt with `make signoff` and then `make views`, which writes
GDS, LEF, Liberty at the slow and fast corners, the final netlist, SPEF of
each corner and the SDC of each mode to `build/darling_oxi/views`. The
integration notes (`doc/integration.rst`) are what the chip team reads
first.

## Limitations

The following limits of the sign-off, of the project's own checks and of
the hand-off are known.

| Item | Limit |
|---|---|
| Static IR drop | fed at every TopMetal1 strap pin, so the figure is the macro's own drop and the chip's grid adds to it |
| Parasitics | the kit has nominal extraction rules only, and sign-off takes minimum and maximum RC as 0.88 and 1.12 times their capacitance |
| Four-state reset check | on the final netlist, `scan_out` is left unchecked, because the last flop of a chain can be a data register without a reset. An inner register without a reset that loads a known value at the first clock edge inside the reset passes, because only the outputs are checked |
| Flow's own extraction | it reads setup 0.17 ns better than sign-off's parasitics on run r08 (+0.79 against +0.617 ns), and the run table's setup column is its figure; the final reports on sign-off's parasitics read +0.62 ns, as sign-off does |
| Clock tree | the 0.25 ns spread is met by 3 ps at the slow corner. The balanced tree took back skew that the window network had used, and setup fell from +1.038 to +0.617 ns (run r07) |
| Hand-off timing read back | it runs in OpenSTA, since the router's timer read 68 ps apart from sign-off on the same views (tools/README.rst) |
| SRAM test | the SRAMs' BIST ports are tied off, so the chip has no test access to the memories |
| Mutants | two survivors, one that no output can show within the input contract and one that needs a full field, are listed with their reasons in the specification (Verification and sign-off) |

## Use

The test command is `make -j3 test`, which `.ci/run` calls. It runs the
sign-off command's lock, design, bench and mutant checks, the unit
testbench of the search, the flow at full size through the GDS, the
constraints check on the placed design, the floorplan and scan target
check, and equivalence of the synthesized and final netlists with the RTL.
The full-field testbench runs (field change, shortest field, unclean start,
long field) take a few minutes and stay outside the 40 s budget of the
sign-off bench, so they run in CI as `make bench-long`. `make signoff`
rebuilds the layout, runs the whole sign-off and then the project's own
checks (scan shift, four-state reset, layout, clock tree and target
reports, the last on sign-off's parasitics of the final layout). `make
views` writes the hand-off views (GDS, LEF, Liberty at the slow and fast
corners, netlist, SPEF of each corner and the hand-off SDC of each mode) to
`build/darling_oxi/views`, and `make views-check` reads them back.

The repository needs the installed `signoff` command, which is the
project's sign-off, the tools listed in `tools/README.rst`, OpenROAD,
OpenSTA, KLayout, Verilator (which the sign-off command runs the testbench
in), Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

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
