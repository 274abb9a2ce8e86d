# Bukhara-NBU

Bukhara-NBU is the layer-normalization backward unit of an FP8 training
accelerator, one per vector cluster (32 on the die). For each row of 4,096
elements it takes FP8 activations and gradients with the saved mean and
reciprocal deviation, returns the FP8 input gradient dx with a per-tensor
power-of-two scale and a running amax, and accumulates the FP32 weight and
bias gradients of a tile of rows, which it drains at tile end. It is one
flat ASAP7 block of about 50,000 cells and 18 SRAMs, closed at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C). The A0 stepping carries spare cells,
and the B1 stepping is a metal-only change of A0 that keeps NaN and infinite
dx out of the running amax and records them in STATUS bit 2.

![Floorplan of nbu: 18 SRAMs along the north edge with the amax history below them, the logic band in the south half, spare clusters in yellow, pins on the west, east and south edges](doc/images/layout.png)

A0, 280.9 x 177.1 um: SRAMs (green), logic cells (blue), spare clusters
(yellow) and pins (drawn by `make image` from the final DEF, routing left
out).

## Targets and results

Release 1.0. The figures come from run signoff-3 (runs/signoff-3.rst), one
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
{COMMIT} with an empty build folder, which rebuilt A0, then B1 from the
routed A0, and ran the sign-off command and the own scripts for both.

| Target (specification) | Limit | A0 | B1 |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | {B1_VERDICT} |
| setup slack, SS | >= 0 at 1.0 ns | +24.4 ps | {B1_SETUP} |
| hold slack, all corners | >= 0 | +8.2 ps (FF) | {B1_HOLD} |
| shift mode (100 MHz) | >= 0 | setup +4.72 ns, hold +8.2 ps | {B1_SHIFT} |
| row_cycles, bench | <= 4,160 | 4,112 | {B1_ROW} |
| turnaround_cycles, bench | <= 40 | 29 | {B1_TURN} |
| cells | about 50,000 with spares | 47,952 after synthesis, 1,880 spares, 18 SRAMs | the same cells |
| clock insertion clk / clk_ctl, SS | <= 350 / 420 ps | 211.6 / 206.5 ps | {B1_LAT} |
| clock skew | <= 80 ps | 35.7 ps | {B1_SKEW} |
| clock slew | <= 60 ps | 45.8 ps | {B1_SLEW} |
| static IR drop | <= 3 % | 1.09 % | {B1_IR} |
| power, workload | recorded | 148.3 mW (131.3 mW SRAMs) | {B1_POWER} |
| DRC, routing | 0 | 0, 0 | {B1_DRC} |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| coverage, lines and branches | >= 90 % | 100 %, 100 % | {B1_COV} |
| mutants caught, all and control | bars of the command | 100 %, 90 % | {B1_MUT} |
| SLVT share | <= 32 % | 13.95 % (8,060 of 57,772 cells) | {B1_SLVT} |
| spares | 2 to 3 % of cell area, <= 25 um | 2.68 %, farthest logic cell 24.4 um | the same cells |
| outline | near 1.6:1, 54 % start, fixed | die 280.908 x 177.12 um, core 1.60:1, 54.1 % placed, 55.0 % final | the same |
| scan | 16 balanced chains | 16 chains of 660 to 661 flops, shift simulation passes | {B1_SCAN} |
| no unknown output after reset | none | none (13 control outputs over 380 cycles, four-state) | {B1_XCHECK} |
| clock gates close when idle | every gate | 194 of 199 gates closed in every idle window, 5 open by their enable | RTL test of A0 only |
| B1 change size | <= 30 gates a change | | amax 8, NONFINITE 11 and a flop |
| cells added, moved, resized | 0 | | 0, 0, 0 |
| base-layer XOR, A0 against B1 | empty | | {B1_XOR} |

Closed: A0 and B1 RTL, model and bench, constraints, layout to GDS, the B1
change, the hand-off views of both steppings, the sign-off runs and own
scripts listed above. Open, each in signoff/pending or below:

- The sign-off command's frozen check counts each new VIA12 on an M1 pin as
  an M1 change (628 in B1), though no M1 shape changes. The item is a tool
  row in signoff/pending, and the base-layer XOR stands in for it.
- {B1_EQUIV_NOTE}
- Two mutants of the sign-off draw survive: a read-data clock gate of a
  256x128 bank that also opens on writes, and an adder's zero flag stuck at
  0 in a row sum. Neither changes a port in any test so far.
- The four-lane form of the B1 lane reduction is written but neither built
  nor simulated; the build has two lanes.

{SIGNED_OFF}

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI) |
| `make synth`, `make place` | synthesis, and the layout through detailed placement, into build/ |
| `make final`, `make views` | the routed A0 GDS and DEF, and its hand-off views (LEF, Liberty and SPEF for the slow and fast corners, netlist, SDC by mode) |
| `make b1` | B1 from the routed A0: the patched RTL copy and its synthesis, the metal-only change, GDS, views, base-layer XOR and spare map |
| `make b1-equiv`, `make b1-timing` | equivalence of the B1 netlist with the patched RTL; slack of the touched paths, A0 against B1 |
| `make signoff` | A0, then B1, from a clean checkout, then the sign-off command and the own scripts for both |
| `make image` | the layout picture of the routed A0 DEF |

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts, OpenROAD,
Yosys, Verilator, KLayout and Python 3. build/ may be a link to a folder
elsewhere; every result is rebuilt from committed files, and nothing built
is committed.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, B1 implementation |
| rtl/ | SystemVerilog of A0, one module per file, top `nbu` |
| eco/ | the B1 changes of the RTL and bench, as patches |
| model/ | bit-exact reference model with its B1 switch, and the generator of tests/cases/ |
| tb/ | self-checking top-level testbench and simulation models |
| tests/ | generated test cases, unit tests, the clock-gate activity test, bad inputs of the own checks |
| constraints/ | func and shift modes, and the flow's own file |
| flow/ | floorplan, macro, pin, grid, scan, spare, clock, routing and B1 change scripts |
| scripts/ | checks of the project's own, reports, CI |
| signoff/ | sign-off configurations of A0 and B1, locked limits, open items |
| runs/ | table of runs and a record of each that decided something |
| tools/ | everything that names the four tools, with their versions |
