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

A0 is signed off; B1 is not, and release 1.0 is therefore not made. The A0
figures come from run signoff-3 (runs/signoff-3.rst): `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 29646b8 with an empty
build folder, which ended in SIGNOFF PASS for nbu with every own script
passing. Its B1 part, on the first form of the change, failed equiv, rtl and
electrical and was stopped once the cause was found. The B1 figures come from
run signoff-4 on the corrected change of commit b7e80f3 (runs/eco-1.rst and
runs/signoff-3.rst), a sign-off run of nbu_b1 in the working build that was
stopped after its timing, equivalence and layout checks, and from the own
scripts on that layout (8 of 8 passed). The documents are those of the last commit.

| Target (specification) | Limit | A0 | B1 |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | not signed off: setup misses; 12 checks passed before the run was stopped |
| setup slack, SS | >= 0 at 1.0 ns | +24.4 ps | **-45.5 ps**, 31 lane_max_q endpoints (signoff/pending) |
| hold slack, all corners | >= 0 | +8.2 ps (FF) | +8.2 ps (FF) |
| shift mode (100 MHz) | >= 0 | setup +4.72 ns, hold +8.2 ps | setup +4.72 ns, hold met |
| row_cycles, bench | <= 4,160 | 4,112 | 4,112 (B1 bench) |
| turnaround_cycles, bench | <= 40 | 29 | 29 (B1 bench) |
| cells | about 50,000 with spares | 47,952 after synthesis, 1,880 spares, 18 SRAMs | the same cells |
| clock insertion clk / clk_ctl, SS | <= 350 / 420 ps | 211.6 / 206.5 ps | the A0 tree, frozen |
| clock skew | <= 80 ps | 35.7 ps | the A0 tree, frozen |
| clock slew | <= 60 ps | 45.8 ps | met (electrical check passed) |
| static IR drop | <= 3 % | 1.09 % | not run on B1 |
| power, workload | recorded | 148.3 mW (131.3 mW SRAMs) | not run on B1 |
| DRC, routing | 0 | 0, 0 | 0 router violations; DRC deck not run on B1 |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| coverage, lines and branches | >= 90 % | 100 %, 100 % | coverage check passed (first change) |
| mutants caught, all and control | bars of the command | 100 %, 90 % | not run on B1 |
| SLVT share | <= 32 % | 13.95 % (8,060 of 57,772 cells) | 13.95 % (the same cells) |
| spares | 2 to 3 % of cell area, <= 25 um | 2.68 %, farthest logic cell 24.4 um | the same cells |
| outline | near 1.6:1, 54 % start, fixed | die 280.908 x 177.12 um, core 1.60:1, 54.1 % placed, 55.0 % final | the same |
| scan | 16 balanced chains | 16 chains of 660 to 661 flops, shift simulation passes | the same 16 chains, shift simulation passes |
| no unknown output after reset | none | none (13 control outputs over 380 cycles, four-state) | none (the same simulation on B1) |
| clock gates close when idle | every gate | 194 of 199 gates closed in every idle window, 5 open by their enable | RTL test of A0 only |
| B1 change size | <= 30 gates a change | | amax 9, NONFINITE 11 and a flop (21 spares) |
| cells added, moved, resized | 0 | | 0, 0, 0 |
| base-layer XOR, A0 against B1 | empty | | **empty** over 25 layer and datatype pairs (every device layer, M1, V0) |

Closed: A0 from RTL to GDS, its hand-off views and its sign-off from a
clean checkout; the B1 RTL and bench patches, the B1 change as a scripted
metal-only stage with an empty base-layer XOR, the spare count and map, and
the make targets of the B1 views (built in signoff-3 for the first form of
the change). Open, each in signoff/pending or below:

- B1 misses setup by 45.5 ps at SS on the lane choice, which the change
  lengthens by an AOI21 and a spare inverter on A0's most critical compare.
  The next step, a third spare inverter for the repair inverter of the
  other select arm, left 8 routing violations and is not in this commit.
- The sign-off command's frozen check counts each new VIA12 on an M1 pin as
  an M1 change (461 in B1), though no M1 shape changes. The item is a tool
  row in signoff/pending, and the base-layer XOR stands in for it.
- The equivalence tool does not decide the B1 netlist against the patched
  RTL (own check make b1-equiv, in signoff/pending); the sign-off command's
  equiv check passed on B1 and its rtl check was not reached on the
  corrected change.
- The whole sign-off of B1 and one `make signoff` of both steppings from a
  clean checkout remain to be run once setup is met, and with them power,
  IR, DRC, gate simulation and mutants of B1.
- Two mutants of the sign-off draw survive: a read-data clock gate of a
  256x128 bank that also opens on writes, and an adder's zero flag stuck at
  0 in a row sum. Neither changes a port in any test so far.
- The four-lane form of the B1 lane reduction is written but neither built
  nor simulated; the build has two lanes.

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
