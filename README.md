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
dx out of the running amax and records them in STATUS bit 2. The C0 speed
grade is a full-mask stepping at 1.2 GHz with the B1 function, in A0's die
with A0's pins and macro places, so that it drops into the same cluster
slot.

![Floorplan of nbu: 18 SRAMs along the north edge with the amax history below them, the logic band in the south half, spare clusters in yellow, pins on the west, east and south edges](doc/images/layout.png)

A0, 280.9 x 177.1 um: SRAMs (green), logic cells (blue), spare clusters
(yellow) and pins (drawn by `make image` from the final DEF, routing left
out).

## Targets and results

This is release 1.2: A0 and B1 as in release 1.1, and the new C0 speed
grade. All figures below come from run signoff-8 (runs/signoff-8.rst): a
clean checkout of commit 5e617a6 with an empty build folder, built with
`make final views b1 c0` at commit 1be1454 and signed off with
`make signoff SIGNOFF_ARGS=--record` at 5e617a6, which changes no input of
the build. Later commits change documents, records and a test (the stream
lockstep test, now also comparing the output registers in reset). The
documents are those of the last commit.

- **A0 is signed off**: SIGNOFF PASS for nbu, and every own script passes.
- **B1 is not signed off**: SIGNOFF OPEN for nbu_b1, on the frozen check's
  M1 item alone, which counts each net with new VIA12s on M1 pins as a
  change of M1 (49, the change's own nets), although no M1 shape changes.
  That item is a tool row in signoff/pending, and the XOR of A0 and B1,
  empty over every device layer, M1 and V0, stands in for it. Every own
  script of B1 passes.
- **C0 is signed off**: SIGNOFF PASS for nbu_c0 at 833.33 ps, and every own
  script passes, among them the pin and die check against A0 and the mean
  clock insertion within 30 ps of A0's.
- A0's and B1's final DEFs from the clean checkout are byte for byte those
  of release 1.1.

| Target (specification) | Limit | A0 | B1 | C0 |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF OPEN**: frozen M1 item, tool row (signoff/pending) | **SIGNOFF PASS** |
| setup slack, SS | >= 0 at 1.0 ns | +24.4 ps | +14.6 ps | +17.6 ps at 833.33 ps |
| hold slack, all corners | >= 0 | +8.2 ps (FF) | +8.2 ps (FF) | +8.1 ps (FF) |
| shift mode (100 MHz) | >= 0 | setup +4.72 ns, hold +8.2 ps | setup +4.72 ns, hold +8.2 ps | setup +4.47 ns, hold +8.1 ps |
| row_cycles, bench | <= 4,160 | 4,112 | 4,112 | 4,112 (3.43 us) |
| turnaround_cycles, bench | <= 40 | 29 | 29 | 29 |
| cells | about 50,000 with spares | 47,952 after synthesis, 1,880 spares, 18 SRAMs | the same cells | 49,700 after synthesis, 1,920 spares, 18 SRAMs |
| clock insertion clk / clk_ctl, SS | <= 350 / 420 ps | 211.6 / 206.5 ps mean (232.0 / 211.0 ps at most, own script) | the A0 tree and its wires, unchanged | 228.4 / 207.5 ps mean; register means 14.8 / -0.2 ps from A0's at SS, 12.6 / 0.7 ps at FF, within 30 ps (own script) |
| clock skew | <= 80 ps | 61.5 ps at most (own script) | the same | 60.5 ps (73.1 ps at most over all sinks, own script) |
| clock slew | <= 60 ps | 45.8 ps | 45.8 ps | 49.3 ps |
| static IR drop | <= 3 % | 1.09 % | 1.09 % | 1.30 % |
| power, workload | recorded | 148.3 mW (131.3 mW SRAMs) | 148.3 mW | 179.0 mW (157.2 mW SRAMs) |
| DRC, sign-off deck | 0 | 0 on the 105 of 522 windows that it runs; 0 on 192 over three seeds | 0 on 105; 0 on 192 over three seeds | 0 on the 105 of 522 windows that it runs |
| DRC, router over the whole die | 0 | 0 | 0 | 0 |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7, the change on M2 to M5 | M2 to M7 |
| coverage, lines and branches | >= 90 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % |
| mutants caught, all and control | bars of the command | 100 %, 90 % | 96.7 %, 90 % | 96.7 %, 95 % |
| equivalence, netlist against RTL | proved | equiv and rtl checks passed | equiv and rtl checks passed; make b1-equiv proves both steps | equiv and rtl checks passed; make c0-equiv on the placed netlist |
| SLVT share | <= 32 % | 13.95 % (8,060 of 57,772 cells) | 13.95 % (the same cells) | 22.36 % (13,807 of 61,754 cells) |
| spares | 2 to 3 % of cell area, <= 25 um | 2.68 %, farthest logic cell 24.4 um | the same cells | 2.61 %, farthest logic cell 24.4 um |
| outline | near 1.6:1, 54 % start, fixed | die 280.908 x 177.12 um, core 1.60:1, 54.1 % placed, 55.0 % final | the same | A0's die and core; 54.7 % placed, 56.0 % final |
| scan | 16 balanced chains | 16 chains of 660 to 661 flops, shift simulation passes | the same 16 chains, shift simulation passes | 16 chains of 667 to 668 flops, shift simulation passes |
| no unknown output after reset | none | none (13 control outputs over 380 cycles, four-state) | none (the same simulation on B1) | none (the same simulation on C0) |
| clock gates close when idle | every gate | 194 of 199 gates closed in every idle window, 5 open by their enable | the same on the B1 copy | the same on the C0 copy |
| memories read only when asked | every macro | 18 of 18 macros, no read or write without its request | the same on the B1 copy | the same on the C0 copy |
| B1 change size | <= 30 gates a change | | amax 10, NONFINITE 11 and a flop (22 spares) | written into the RTL |
| cells added, moved, resized | 0 | | 0, 0, 0 |  |
| nets whose wiring B1 changes | the change's own | | 49 of 61,015, 0 clock or supply nets (make b1-wiring) |  |
| masks that B1 changes | metal only | | V1, M2, V2, M3, V3, M4, V4, M5, V5, M6 | every mask (full-mask stepping) |
| base-layer XOR, A0 against B1 | empty | | **empty** over 25 layer and datatype pairs (every device layer, M1, V0) |  |
| die, pins and macro places | A0's | | the same | **the same** (make c0-pins) |
| A0 and B1 final DEF | as released | | | byte for byte as in release 1.1 (MD5, clean checkout) |

The DRC rows: the sign-off command's deck on ASAP7 runs on a share of the
die's 10 um windows, 105 of 522 here. For A0 and B1, seeds 2 and 3 of the
drc check on GDS files with the same shapes drew 87 further windows, also
with no marker (runs/signoff-7.rst); for C0 only the first seed was run.
The other windows were not run by that deck. The router's own check of the
routed database over the whole die (make own-router-drc) finds no
violation on any of the three.

Closed: A0 from RTL to GDS with its hand-off views, signed off from a clean
checkout; B1 as a scripted metal-only change of the routed A0 (22 spare
cells, no cell added, moved or resized), whose 48 nets are routed with every
other A0 wire held (runs/eco-2.rst); C0 from its patched RTL to GDS at
833.33 ps with its hand-off views and spare map, signed off, with two RTL
changes that add no cycle (the row-sum select and the output-stream skid
registers, runs/c0-1.rst and c0-2.rst) and A0's die, pins and macro places.

Open:

- The frozen check of the sign-off command counts each net with new VIA12s
  on M1 pins as an M1 change (49), so B1 ends SIGNOFF OPEN, not PASS, and
  is not signed off by the command. The XOR stands in (signoff/pending).
  The row was tried again in signoff-8 with the same result.
- Mutants that the sign-off command's bench does not catch: 92 and 93
  (the lane clock-gate enable stuck at 1) and 102 and 103 (a row-buffer bank
  that reads without its read request) in the control draws of A0 and B1,
  and 92 in C0's; tests/gating and tests/sram_access catch them. Survivor 24
  of C0's draw (the dw output gate without its reset term, so dw_tdata keeps
  its last beat through a reset) is caught by tests/c0_stream_out since the
  last commit, not yet by a sign-off run. Mutant 27 of the B1 draw (the zero
  flag of one operand of a partial-sum adder stuck at 0) survives. By
  reading the RTL no subnormal reaches that operand, so the change is
  equivalent in this context; the equivalence check of the mutated copy
  against the unmutated one from reset ended undecided twice
  (tests/mutant_b1_27), so it is not proved.
- The memory wrappers' single-port assertion: the sign-off command's bench
  fails a run on a failed assertion, but it draws its mutants from the RTL
  without assertions, so the assertion catches none of them. Without
  assertions, the memory access test (tests/sram_access), whose monitor is
  bound from outside the RTL, reports a read and a write requested in one
  cycle (design review row R2). It runs on A0, B1 and C0.
- The sign-off DRC deck ran on 192 of the die's 522 windows for A0 and B1
  over three seeds, and on 105 for C0; the rest rests on the router's
  whole-die check.
- The minimum period on clk in the Liberty views reads 1,031.8 ps for A0
  and 904.7 ps for C0 at the slow corner, above each clock period, although
  both are signed off flat at their period. Its cause in the writer of the
  views was not examined (doc/integration.rst).
- Release 1.2 ran as two make calls on one clean checkout, the build and
  then the sign-off, rather than as one `make signoff`; the three levels
  were signed off side by side.

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI) |
| `make synth`, `make place` | synthesis, and the layout through detailed placement, into build/ |
| `make final`, `make views` | the routed A0 GDS and DEF, and its hand-off views (LEF, Liberty and SPEF for the slow and fast corners, netlist, SDC by mode) |
| `make b1` | B1 from the routed A0: the patched RTL copy and its synthesis, the metal-only change routed with every other A0 wire held, GDS, views, the XOR of every layer and the spare map |
| `make b1-equiv`, `make b1-timing`, `make unit-b1` | equivalence of the B1 netlist with the patched RTL, in two proofs; slack of the touched paths, A0 against B1; unit test of the B1 quantizer at two and four lanes |
| `make c0` | C0: the patched RTL copy (the B1 change and eco/c0_*.patch), its constraints at 833.33 ps, synthesis, layout in A0's die with A0's pins, GDS, views and spare map |
| `make c0-ci-flow`, `make so-timing-c0` | C0 through placement with its checks, pins against A0's, equivalence and the early sign-off; the sign-off timing groups on the routed C0 |
| `make own-checks`, `make own-checks-b1`, `make own-checks-c0` | the project's own sign-off scripts on A0, B1 and C0 (B1 adds the XOR, the wiring of every net against A0, the spare count and the equivalence; C0 the pin and die check, its mean clock insertion against A0's and the tests of its RTL changes) |
| `make signoff` | A0, B1 and C0, then the sign-off command and the own scripts of the three side by side |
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
| doc/ | specification (with the C0 speed grade), interface, integration notes, design review, B1 implementation |
| rtl/ | SystemVerilog of A0, one module per file, top `nbu` |
| eco/ | the B1 changes of the RTL and bench, and C0's timing changes of the RTL, as patches |
| model/ | bit-exact reference model with its B1 switch, and the generator of tests/cases/ |
| tb/ | self-checking top-level testbench and simulation models |
| tests/ | generated test cases, unit tests (A0, and the B1 quantizer), the FP32 adder test, the lockstep tests of C0's RTL changes against A0, the clock-gate activity and memory access tests, the pin and die check's cases, bad inputs of the own checks |
| constraints/ | func and shift modes, the flow's own file, and C0's additions to it (C0's files are A0's at its period, written by make) |
| flow/ | floorplan, macro, pin, grid, scan, spare, clock, routing and B1 change scripts, and C0's settings and pin placement |
| scripts/ | checks of the project's own, reports, CI |
| signoff/ | sign-off configurations of A0, B1 and C0, locked limits, open items |
| runs/ | table of runs and a record of each that decided something |
| tools/ | everything that names the four tools, with their versions |
