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

This is release 1.1: A0 as in release 1.0, and B1 built from it again with
every A0 wire outside the change held in place. All figures below come from
run signoff-7 (runs/signoff-7.rst), `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit 9dcb5f0 with an empty build folder, unless
the row names another run. Later commits change documents and records, and add
the equivalence test of mutant 27 (tests/mutant_b1_27, with its make
fragment and new options of the job writer in tools/), which `make signoff`
does not run; the default jobs of that writer are unchanged. The documents
are those of the last commit.

- **A0 is signed off**: SIGNOFF PASS for nbu, and every own script passes
  (9 of 9).
- **B1 is not signed off**: the sign-off command ends SIGNOFF OPEN for
  nbu_b1. Every check passes but one item of the frozen check, which counts
  each net with new VIA12s on M1 pins as a change of M1 (49, the change's
  own nets), although no M1 shape changes. That item is a tool row in
  signoff/pending, and the XOR of A0 and B1, which is empty over every
  device layer, M1 and V0, stands in for it. Every own script of B1 passes
  (13 of 13), among them the wiring check: no clock, supply or other A0
  net outside the change moved.

| Target (specification) | Limit | A0 | B1 |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF OPEN**: frozen M1 item, tool row (signoff/pending) |
| setup slack, SS | >= 0 at 1.0 ns | +24.4 ps | +14.6 ps |
| hold slack, all corners | >= 0 | +8.2 ps (FF) | +8.2 ps (FF) |
| shift mode (100 MHz) | >= 0 | setup +4.72 ns, hold +8.2 ps | setup +4.72 ns, hold +8.2 ps |
| row_cycles, bench | <= 4,160 | 4,112 | 4,112 |
| turnaround_cycles, bench | <= 40 | 29 | 29 |
| cells | about 50,000 with spares | 47,952 after synthesis, 1,880 spares, 18 SRAMs | the same cells |
| clock insertion clk / clk_ctl, SS | <= 350 / 420 ps | 211.6 / 206.5 ps mean (232.0 / 211.0 ps at most, own script) | the A0 tree and its wires, unchanged |
| clock skew | <= 80 ps | 61.5 ps at most (own script) | the same |
| clock slew | <= 60 ps | 45.8 ps | 45.8 ps |
| static IR drop | <= 3 % | 1.09 % | 1.09 % |
| power, workload | recorded | 148.3 mW (131.3 mW SRAMs) | 148.3 mW |
| DRC, sign-off deck | 0 | 0 on the 105 of 522 windows that it runs; 0 on 192 over three seeds | 0 on 105; 0 on 192 over three seeds |
| DRC, router over the whole die | 0 | 0 | 0 |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7, the change on M2 to M5 |
| coverage, lines and branches | >= 90 % | 100 %, 100 % | 100 %, 100 % |
| mutants caught, all and control | bars of the command | 100 %, 90 % | 96.7 %, 90 % |
| equivalence, netlist against RTL | proved | equiv and rtl checks passed | equiv and rtl checks passed; make b1-equiv proves both steps |
| SLVT share | <= 32 % | 13.95 % (8,060 of 57,772 cells) | 13.95 % (the same cells) |
| spares | 2 to 3 % of cell area, <= 25 um | 2.68 %, farthest logic cell 24.4 um | the same cells |
| outline | near 1.6:1, 54 % start, fixed | die 280.908 x 177.12 um, core 1.60:1, 54.1 % placed, 55.0 % final | the same |
| scan | 16 balanced chains | 16 chains of 660 to 661 flops, shift simulation passes | the same 16 chains, shift simulation passes |
| no unknown output after reset | none | none (13 control outputs over 380 cycles, four-state) | none (the same simulation on B1) |
| clock gates close when idle | every gate | 194 of 199 gates closed in every idle window, 5 open by their enable | the same on the B1 copy |
| memories read only when asked | every macro | 18 of 18 macros, no read or write without its request | the same on the B1 copy |
| B1 change size | <= 30 gates a change | | amax 10, NONFINITE 11 and a flop (22 spares) |
| cells added, moved, resized | 0 | | 0, 0, 0 |
| nets whose wiring B1 changes | the change's own | | 49 of 61,015, 0 clock or supply nets (make b1-wiring) |
| masks that B1 changes | metal only | | V1, M2, V2, M3, V3, M4, V4, M5, V5, M6 |
| base-layer XOR, A0 against B1 | empty | | **empty** over 25 layer and datatype pairs (every device layer, M1, V0) |

The DRC rows: the sign-off command's deck on ASAP7 runs on a share of the
die's 10 um windows, 105 of 522 here, and the README of release 1.0 gave its
0 without saying so. Seeds 2 and 3 of the drc check on GDS files with the
same shapes drew 87 further windows for each stepping, also with no marker
(runs/signoff-7.rst); the other 330 windows were not run by that deck. The
router's own check of the routed database over the whole die
(make own-router-drc) finds no violation on either stepping.

Closed: A0 from RTL to GDS with its hand-off views, signed off from a clean
checkout; B1 as a scripted metal-only change of the routed A0 (22 spare
cells, no cell added, moved or resized), whose 48 nets are routed with every
other A0 wire held, so that no clock, supply or other A0 net moves, meeting
timing at every corner, proved equal to the patched RTL, with its bench,
unit, clock-gate and memory access tests, its views, the XOR, the wiring
check and the spare map (runs/eco-2.rst).

Open:

- The frozen check of the sign-off command counts each net with new VIA12s
  on M1 pins as an M1 change (49), so B1 ends SIGNOFF OPEN, not PASS, and
  is not signed off by the command. The XOR stands in (signoff/pending).
- Mutants that the sign-off command's bench does not catch: 92 and 93
  (the lane clock-gate enable stuck at 1) and 102 and 103 (a row-buffer bank
  that reads without its read request) in the control draws of A0 and B1;
  tests/gating and tests/sram_access catch them. Mutant 27 of the B1 draw
  (the zero flag of one operand of a partial-sum adder stuck at 0)
  survives. By reading the RTL no subnormal reaches that operand, so the
  change is equivalent in this context; the equivalence check of the
  mutated copy against the unmutated one from reset ended undecided twice
  (23 and 16 minutes, tests/mutant_b1_27), so it is not proved.
- The memory wrappers' single-port assertion: the sign-off command's bench
  fails a run on a failed assertion, but it draws its mutants from the RTL
  without assertions, so the assertion catches none of them. Without
  assertions, the memory access test (tests/sram_access), whose monitor is
  bound from outside the RTL, reports a read and a write requested in one
  cycle; its bad input for that rule is caught on A0 and on B1 (design
  review row R2).
- The sign-off DRC deck ran on 192 of the die's 522 windows for each
  stepping, over three seeds; the rest rests on the router's whole-die
  check.
- The hand-off Liberty views of release 1.0 were timed without the
  extracted wires. Those of this release are timed on them; A0's
  clock-to-output arcs moved by up to 316 ps at the slow corner
  (doc/integration.rst).

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI) |
| `make synth`, `make place` | synthesis, and the layout through detailed placement, into build/ |
| `make final`, `make views` | the routed A0 GDS and DEF, and its hand-off views (LEF, Liberty and SPEF for the slow and fast corners, netlist, SDC by mode) |
| `make b1` | B1 from the routed A0: the patched RTL copy and its synthesis, the metal-only change routed with every other A0 wire held, GDS, views, the XOR of every layer and the spare map |
| `make b1-equiv`, `make b1-timing`, `make unit-b1` | equivalence of the B1 netlist with the patched RTL, in two proofs; slack of the touched paths, A0 against B1; unit test of the B1 quantizer at two and four lanes |
| `make own-checks`, `make own-checks-b1` | the project's own sign-off scripts on A0 and on B1 (B1 adds the XOR, the wiring of every net against A0, the spare count and the equivalence) |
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
