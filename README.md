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

This is release 1.0: A0, and B1 built from it. All figures below come from
run signoff-6 (runs/signoff-6.rst), `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit fdfb6ba with an empty build folder. Later
commits change documents and records only, and give the clock-gate and
memory access tests one shared runner (their results are unchanged); the
documents are those of the last commit.

- **A0 is signed off**: SIGNOFF PASS for nbu, and every own script passes.
- **B1 is not signed off**: the sign-off command ends SIGNOFF OPEN for
  nbu_b1. Every check passes but one item of the frozen check, which counts
  each new VIA12 on an M1 pin as a change of M1 (508), although no M1 shape
  changes. That item is a tool row in signoff/pending, and the base-layer
  XOR of A0 and B1, which is empty over every device layer, M1 and V0,
  stands in for it. Every own script of B1 passes.

| Target (specification) | Limit | A0 | B1 |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF OPEN**: frozen M1 item, tool row (signoff/pending) |
| setup slack, SS | >= 0 at 1.0 ns | +24.4 ps | +4.6 ps |
| hold slack, all corners | >= 0 | +8.2 ps (FF) | +8.2 ps (FF) |
| shift mode (100 MHz) | >= 0 | setup +4.72 ns, hold +8.2 ps | setup +4.72 ns, hold +8.2 ps |
| row_cycles, bench | <= 4,160 | 4,112 | 4,112 |
| turnaround_cycles, bench | <= 40 | 29 | 29 |
| cells | about 50,000 with spares | 47,952 after synthesis, 1,880 spares, 18 SRAMs | the same cells |
| clock insertion clk / clk_ctl, SS | <= 350 / 420 ps | 211.6 / 206.5 ps | the A0 tree, frozen (clocks check passed) |
| clock skew | <= 80 ps | 35.7 ps | the A0 tree, frozen |
| clock slew | <= 60 ps | 45.8 ps | 45.8 ps |
| static IR drop | <= 3 % | 1.09 % | 1.09 % |
| power, workload | recorded | 148.3 mW (131.3 mW SRAMs) | 148.3 mW |
| DRC, routing | 0 | 0, 0 | 0, 0 |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| coverage, lines and branches | >= 90 % | 100 %, 100 % | 100 %, 100 % |
| mutants caught, all and control | bars of the command | 100 %, 90 % | 96.7 %, 90 % |
| equivalence, netlist against RTL | proved | equiv and rtl checks passed | equiv and rtl checks passed; make b1-equiv proves both steps |
| SLVT share | <= 32 % | 13.95 % (8,060 of 57,772 cells) | 13.95 % (the same cells) |
| spares | 2 to 3 % of cell area, <= 25 um | 2.68 %, farthest logic cell 24.4 um | the same cells |
| outline | near 1.6:1, 54 % start, fixed | die 280.908 x 177.12 um, core 1.60:1, 54.1 % placed, 55.0 % final | the same |
| scan | 16 balanced chains | 16 chains of 660 to 661 flops, shift simulation passes | the same 16 chains, shift simulation passes |
| no unknown output after reset | none | none (13 control outputs over 380 cycles, four-state) | none (the same simulation on B1) |
| clock gates close when idle | every gate | 194 of 199 gates closed in every idle window, 5 open by their enable | RTL test of A0 only |
| memories read only when asked | every macro | 18 of 18 macros, no read or write without its request | RTL test of A0 only |
| B1 change size | <= 30 gates a change | | amax 10, NONFINITE 11 and a flop (22 spares) |
| cells added, moved, resized | 0 | | 0, 0, 0 |
| base-layer XOR, A0 against B1 | empty | | **empty** over 25 layer and datatype pairs (every device layer, M1, V0) |

Closed: A0 from RTL to GDS with its hand-off views, signed off from a clean
checkout; B1 as a scripted metal-only change of the routed A0 (22 spare
cells, no cell added, moved or resized, the clock tree untouched), meeting
timing, proved equal to the patched RTL, with its bench and unit tests, its
views, the XOR and the spare map (runs/eco-1.rst).

Open:

- The frozen check of the sign-off command counts new VIA12s on M1 pins as
  M1 changes, so B1 ends SIGNOFF OPEN, not PASS, and is not signed off by
  the command. The XOR stands in (signoff/pending).
- Mutants that the sign-off command's bench does not catch: 92 and 93
  (the lane clock-gate enable stuck at 1) and 102 and 103 (a row-buffer bank
  that reads without its read request) in the control draws of A0 and B1;
  tests/gating and tests/sram_access catch them. Mutant 27 of the B1 draw
  (the zero flag of one operand of a partial-sum adder stuck at 0)
  survives: by reading the RTL, no subnormal reaches that operand, so the
  change is equivalent in this context; no tool proved it
  (runs/signoff-5.rst).
- The memory wrappers' own single-port assertion ends the simulator with an
  error, but the bench still prints BENCH PASS, and the sign-off command's
  bench did not see it (mutant 102 survived there, and 18 and 20 were set
  aside as idle-pin changes). The memory access test (tests/sram_access)
  now catches that class of change.
- B1 setup slack is thin: +4.6 ps at SS, on the amax clock gate's enable.
- The clock-gate and memory access tests run on the A0 RTL only; B1 leaves
  those units unchanged.

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI) |
| `make synth`, `make place` | synthesis, and the layout through detailed placement, into build/ |
| `make final`, `make views` | the routed A0 GDS and DEF, and its hand-off views (LEF, Liberty and SPEF for the slow and fast corners, netlist, SDC by mode) |
| `make b1` | B1 from the routed A0: the patched RTL copy and its synthesis, the metal-only change, GDS, views, base-layer XOR and spare map |
| `make b1-equiv`, `make b1-timing`, `make unit-b1` | equivalence of the B1 netlist with the patched RTL, in two proofs; slack of the touched paths, A0 against B1; unit test of the B1 quantizer at two and four lanes |
| `make own-checks`, `make own-checks-b1` | the project's own sign-off scripts on A0 and on B1 |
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
| tests/ | generated test cases, unit tests (A0, and the B1 quantizer), the clock-gate activity and memory access tests, bad inputs of the own checks |
| constraints/ | func and shift modes, and the flow's own file |
| flow/ | floorplan, macro, pin, grid, scan, spare, clock, routing and B1 change scripts |
| scripts/ | checks of the project's own, reports, CI |
| signoff/ | sign-off configurations of A0 and B1, locked limits, open items |
| runs/ | table of runs and a record of each that decided something |
| tools/ | everything that names the four tools, with their versions |
