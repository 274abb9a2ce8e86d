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
grade is a full-mask stepping at 1.2 GHz with the B1 function, and the D0
low-power stepping one at 1.0 GHz with the B1 function whose SRAMs are
clocked only in the cycles they are enabled. Both sit in A0's die with A0's
pins and macro places, so that they drop into the same cluster slot. The E0
area derivative has D0's RTL and netlist in a die 20% smaller (39,781 um2),
with A0's macro row, the amax history moved east beside the scaling unit,
and A0's pins on A0's edges in A0's order, scaled to the new edges. The F0
memory derivative drops into E0's slot with E0's die and pins, D0's
function and power changes, and its gradient accumulators on four 256x256
SRAMs in place of eight 256x128, so it has 14 SRAMs.

| A0, 280.9 x 177.1 um | E0, 283.3 x 140.4 um | F0, 283.3 x 140.4 um |
|---|---|---|
| ![Floorplan of nbu: 18 SRAMs along the north edge with the amax history below them, the logic band in the south half, spare clusters in yellow, pins on the west, east and south edges](doc/images/layout.png) | ![Floorplan of nbu_e0: the same SRAM row along the north edge, the amax history under the east accumulators, a lower logic band, spare clusters in yellow, the SRAM clock gates and buffers ringed in red](doc/images/e0.png) | ![Floorplan of nbu_f0: E0's north-west columns, the four 256x256 accumulators as two facing pairs, the amax history under their back, E0's logic band, spare clusters in yellow, the SRAM clock gates and buffers ringed in red](doc/images/f0.png) |

SRAMs (green), logic cells (blue), spare clusters (yellow) and pins, drawn
from each final DEF with the routing left out (`make image`, `make
e0-image`, `make f0-image`); in E0's and F0's, each SRAM's clock gate and
the buffer at its clock pin are ringed in red. D0's picture, with the same marks in A0's die, is
doc/images/d0.png (`make d0-image`).

## Targets and results

This is release 1.5, which adds the F0 memory derivative to release 1.4.
Its figures come from run signoff-12 (runs/signoff-12.rst): one `make
signoff SIGNOFF_ARGS=--record` in a clean checkout of commit 00102e9 with
an empty build folder (176 minutes). It rebuilt A0 to E0 with release
1.4's final DEFs and no mask changed, so their figures are those of
release 1.4's run signoff-10 (runs/signoff-10.rst, commit 353103b), which
the command wrote again unchanged; F0's figures are those of the working
build's run f0-3 (runs/f0-3.rst), whose final DEF the release rebuilt byte
for byte. Later commits add records, documents and F0's congestion map
(make f0-congestion), which changes no build result. The documents are
those of the last commit.

- **A0 is signed off**: SIGNOFF PASS for nbu, and every own script passes.
- **B1 is not signed off**: SIGNOFF OPEN for nbu_b1, on the frozen check's
  M1 item alone, which counts each net with new VIA12s on M1 pins as a
  change of M1 (49, the change's own nets), although no M1 shape changes.
  That item is a tool row in signoff/pending, and the XOR of A0 and B1,
  empty over every device layer, M1 and V0, stands in for it. The row was
  tried again in signoff-12 with the same count. Every own script of B1
  passes.
- **C0 is signed off**: SIGNOFF PASS for nbu_c0 at 833.33 ps, and every own
  script passes.
- **D0 is signed off**: SIGNOFF PASS for nbu_d0 at 1.0 GHz with 102.5 mW on
  the sign-off workload (goal at most 110 mW, A0 148.3 mW), and every own
  script passes.
- **E0 is signed off**: SIGNOFF PASS for nbu_e0 at 1.0 GHz in a die of
  39,781 um2 (goal at most 39,800 um2, A0 49,754 um2) with 102.9 mW, and
  every own script passes.
- **F0 is signed off**: SIGNOFF PASS for nbu_f0 at 1.0 GHz in E0's die
  (39,781 um2, goal 39,700 to 39,800 um2) with E0's pins and 100.9 mW
  (goal at most 110 mW), and all 14 own scripts pass, among them the pins
  and die against E0's and the mean insertion within 30 ps of E0's. A
  second run of the command on the release's build without --record
  compared F0's recorded figures and passed its record check too.
  Its third layout closed: the first (run f0-1) left one M4 spacing
  violation at the back of the two 256x256 pairs and a scan output 19.6 ps
  late in func mode, both fixed by cause in f0-2, and the clean build's
  clk_ctl mean (signoff-11) was fixed by the balance setting of f0-3; no
  ECO stage.
- A0's to E0's final DEFs from the clean checkout of signoff-12 are byte
  for byte those of release 1.4 (A0 to D0 also those of release 1.3), and
  the GDS XOR against release 1.4 changes no mask on any of the five.

| Target (specification) | Limit | A0 | B1 | C0 | D0 | E0 | F0 |
|---|---|---|---|---|---| --- | --- |
| sign-off command | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF OPEN**: frozen M1 item, tool row (signoff/pending) | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** |
| setup slack, SS | >= 0 at 1.0 ns | +24.4 ps | +14.6 ps | +17.6 ps at 833.33 ps | +27.3 ps | +22.7 ps | +25.2 ps |
| hold slack, all corners | >= 0 | +8.2 ps (FF) | +8.2 ps (FF) | +8.1 ps (FF) | +9.0 ps (FF) | +7.4 ps (FF) | +5.4 ps (FF) |
| shift mode (100 MHz) | >= 0 | setup +4.72 ns, hold +8.2 ps | setup +4.72 ns, hold +8.2 ps | setup +4.47 ns, hold +8.1 ps | setup +4.68 ns, hold +9.0 ps | setup +4.71 ns, hold +7.4 ps | setup +4.67 ns, hold +5.4 ps |
| row_cycles, bench | <= 4,160 | 4,112 | 4,112 | 4,112 (3.43 us) | 4,112 | 4,112 | 4,112 |
| turnaround_cycles, bench | <= 40 | 29 | 29 | 29 | 29 | 29 | 29 |
| cells | about 50,000 with spares | 47,952 after synthesis, 1,880 spares, 18 SRAMs | the same cells | 49,700 after synthesis, 1,920 spares, 18 SRAMs | 48,077 after synthesis, 1,880 spares, 18 SRAMs | D0's netlist, 1,848 spares, 18 SRAMs | 46,696 after synthesis, 1,786 spares, 14 SRAMs |
| clock insertion clk / clk_ctl, SS | <= 350 / 420 ps | 211.6 / 206.5 ps mean (232.0 / 211.0 ps at most, own script) | the A0 tree and its wires, unchanged | 228.4 / 207.5 ps mean; register means 14.8 / -0.2 ps from A0's at SS, 12.6 / 0.7 ps at FF, within 30 ps (own script) | 215.6 / 197.6 ps mean (240.8 / 201.8 ps at most); register means 3.4 / -9.7 ps from A0's at SS, 4.6 / -5.2 ps at FF; every SRAM 10.6 ps or more ahead of its launching registers (own script) | 217.9 / 201.6 ps mean (236.5 / 206.4 ps at most); balanced against other E0 clusters, not A0; every SRAM 11.8 ps or more ahead of its launching registers (own script) | 232.6 / 216.3 ps mean (269.0 / 218.4 ps at most); register means +14.7 / +14.7 ps from E0's at SS, +13.4 / +7.2 ps at FF, within 30 ps; every SRAM 0.6 ps or more ahead of its launching registers (own script) |
| clock skew | <= 80 ps | 61.5 ps at most (own script) | the same | 60.5 ps (73.1 ps at most over all sinks, own script) | 67.5 ps over all sinks (own script) | 67.5 ps over all sinks (own script) | 78.9 ps over all sinks (own script) |
| clock slew | <= 60 ps | 45.8 ps | 45.8 ps | 49.3 ps | 40.7 ps | 50.9 ps | 49.5 ps |
| static IR drop | <= 3 % | 1.09 % | 1.09 % | 1.30 % | 0.68 % | 0.68 % | 0.68 % (12 mW a 256x256) |
| power, workload | recorded | 148.3 mW (131.3 mW SRAMs) | 148.3 mW | 179.0 mW (157.2 mW SRAMs) | **102.5 mW** (87.2 mW SRAMs, of which 4.7 mW on their clock pins), goal at most 110 mW | **102.9 mW** (87.2 mW SRAMs, of which 4.7 mW on their clock pins), goal at most 110 mW | **100.9 mW** (85.5 mW SRAMs, of which 3.6 mW on their clock pins), goal at most 110 mW |
| DRC, sign-off deck | 0 | 0 on the 105 of 522 windows that it runs; 0 on 192 over three seeds | 0 on 105; 0 on 192 over three seeds | 0 on 105; 0 on 191 over three seeds | 0 on the 105 of 522 windows that it runs; 0 on 194 over three seeds | 0 on the 87 of 435 windows that it runs; 0 on 163 over three seeds | 0 on the 87 of 435 windows that it runs; 0 on 162 over three seeds |
| DRC, router over the whole die | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7, the change on M2 to M5 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| coverage, lines and branches | >= 90 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 99.8 %, 99.7 % (the FP32 adder's underflow result, see Open) | 99.8 %, 99.7 % (D0's RTL, see Open) | 99.8 %, 99.7 % (the same adder lines, see Open) |
| mutants caught, all and control | bars of the command | 100 %, 90 % | 96.7 %, 90 % | 96.7 %, 95 % | 100 %, 95 % | 100 %, 95 % | 100 %, 95 % |
| equivalence, netlist against RTL | proved | equiv and rtl checks passed | equiv and rtl checks passed; make b1-equiv proves both steps | equiv and rtl checks passed; make c0-equiv on the placed netlist | equiv and rtl checks passed; make d0-equiv on the placed netlist | equiv and rtl checks passed; make e0-equiv on the placed netlist | equiv and rtl checks passed; make f0-equiv on the placed netlist |
| SLVT share | <= 32 % | 13.95 % (8,060 of 57,772 cells) | 13.95 % (the same cells) | 22.36 % (13,807 of 61,754 cells) | 12.20 % (7,013 of 57,491 cells) | 18.13 % (10,535 of 58,108 cells) | 14.81 % (8,442 of 56,992 cells) |
| spares | 2 to 3 % of cell area, <= 25 um | 2.68 %, farthest logic cell 24.4 um | the same cells | 2.61 %, farthest logic cell 24.4 um | 2.67 %, farthest logic cell 24.4 um | 2.62 %, farthest logic cell 21.2 um | 2.64 %, farthest logic cell 21.6 um |
| outline | near 1.6:1, 54 % start, fixed (E0: at most 39,800 um2, 1.5:1 to 2.2:1, 68.2 % start) | die 280.908 x 177.12 um, core 1.60:1, 54.1 % placed, 55.0 % final | the same | A0's die and core; 54.7 % placed, 56.0 % final | A0's die and core; 54.2 % placed, 55.0 % final | **die 283.338 x 140.40 um = 39,781 um2** (goal at most 39,800), core 2.05:1, 68.1 % placed, 69.4 % final | E0's die and core (**39,781 um2**, goal 39,700 to 39,800), 66.7 % placed, 68.1 % final |
| scan | 16 balanced chains | 16 chains of 660 to 661 flops, shift simulation passes | the same 16 chains, shift simulation passes | 16 chains of 667 to 668 flops, shift simulation passes | 16 chains of 660 to 661 flops, shift simulation passes | 16 chains of 661 to 662 flops, shift simulation passes | 16 chains of 591 to 592 flops, shift simulation passes |
| no unknown output after reset | none | none (13 control outputs over 380 cycles, four-state) | none (the same simulation on B1) | none (the same simulation on C0) | none (the same simulation on D0) | none (the same simulation on E0) | none (the same simulation on F0, with its models) |
| clock gates close when idle | every gate | 194 of 199 gates closed in every idle window, 5 open by their enable | the same on the B1 copy | the same on the C0 copy | 217 of 222 gates closed in every idle window, 5 open by their enable | 217 of 222 gates closed in every idle window, 5 open by their enable | 201 of 206 gates closed in every idle window, 5 open by their enable |
| memories read only when asked | every macro | 18 of 18 macros, no read or write without its request | the same on the B1 copy | the same on the C0 copy | the same on the D0 copy; each SRAM clocked in exactly its enabled cycles on the routed netlist (make own-macro-clock) | the same on the E0 copy; each SRAM clocked in exactly its enabled cycles on the routed netlist | 14 of 14 macros on the F0 copy, its 256-bit banks and shared read register included; each SRAM clocked in exactly its enabled cycles on the routed netlist |
| B1 change size | <= 30 gates a change | | amax 10, NONFINITE 11 and a flop (22 spares) | written into the RTL | written into the RTL | written into the RTL | written into the RTL |
| cells added, moved, resized | 0 | | 0, 0, 0 |  |  |  |  |
| nets whose wiring B1 changes | the change's own | | 49 of 61,015, 0 clock or supply nets (make b1-wiring) |  |  |  |  |
| masks that B1 changes | metal only | | V1, M2, V2, M3, V3, M4, V4, M5, V5, M6 | every mask (full-mask stepping) | every mask (full-mask stepping) | every mask (full-mask stepping) | every mask (full-mask stepping) |
| base-layer XOR, A0 against B1 | empty | | **empty** over 25 layer and datatype pairs (every device layer, M1, V0) |  |  |  |  |
| die, pins and macro places | A0's | | the same | **the same** (make c0-pins) | **the same** (make d0-pins) | own die; A0's pins on A0's edges in A0's order with A0's layers and shapes, positions scaled (make e0-pins); A0's macro row, history pair moved east | E0's die and pins exactly (make f0-pins: 323 pins, LEF as E0's); its own macro places, two facing 256x256 pairs with the history pair under their back |
| Liberty views' minimum period of clk / clk_ctl, SS | within the period | 982.6 / 596.0 ps | 995.9 / 596.1 ps | 821.0 / 586.0 ps at 833.33 / 1,666.67 ps | 978.2 / 597.3 ps | 984.6 / 612.8 ps | 986.2 / 586.1 ps |
| A0 to E0 final DEF | as released | byte for byte as in releases 1.1 to 1.4 (MD5, clean checkout) | the same | byte for byte as in releases 1.2 to 1.4 | byte for byte as in releases 1.3 and 1.4 | byte for byte as in release 1.4 | new (that of run f0-3) |

The DRC rows: the sign-off command's deck on ASAP7 runs on a share of the
die's 10 um windows, 105 of 522 here. For A0 and B1, seeds 2 and 3 of the
drc check drew 87 further windows (runs/signoff-7.rst), for C0 86 (191 in
all) and for D0 89 (194), all with no marker (runs/signoff-9.rst). E0's
smaller die has 435 windows; the deck runs on 87, and seeds 2 and 3 drew
76 more (163 in all, runs/signoff-10.rst), with no marker; on F0's, the
same die, 75 more (162 in all, runs/f0-3.rst, and the same windows on
the release's GDS, runs/signoff-12.rst). The other
windows were not run by that deck. The router's own check of the routed
database over the whole die (make own-router-drc) finds no violation on any
of the six.

Power by part, D0, E0 and F0 against A0 (runs d0-1, d0-4, e0-1 and f0-3):

| Part | A0 (mW) | D0 (mW) | E0 (mW) | F0 (mW) |
|---|---|---|---|---|
| SRAM power of the requirements, added to every SRAM (F0: 12 mW a 256x256) | 80.00 | 80.00 | 80.00 | 80.00 |
| SRAM clock pins | 48.42 | 4.70 | 4.70 | 3.56 |
| SRAM inputs, outputs and leakage | 2.89 | 2.50 | 2.49 | 1.95 |
| lanes | 7.64 | 6.82 | 7.07 | 7.00 |
| clock tree | 3.13 | 2.81 | 2.76 | 2.70 |
| accumulator | 2.65 | 2.30 | 2.35 | 2.19 |
| rest of the logic | 3.53 | 3.39 | 3.50 | 3.46 |
| total | 148.26 | 102.51 | 102.87 | 100.86 |

E0 takes 0.36 mW more than D0: its denser band took more repair buffers and
faster cells (18.1 % SLVT against 12.2 %), which outweighed its shorter
wires. F0 takes 2.01 mW less than E0, as its plan expected: its four
accumulator SRAMs see one access a cycle in pass one where E0's eight see
two (1.14 mW less on the clock pins), four fewer SRAMs leak 0.5 mW less,
and the accumulator logic, with 1,024 fewer read-data flops, takes 0.16 mW
less.

Closed: A0 from RTL to GDS with its hand-off views, signed off from a clean
checkout; B1 as a scripted metal-only change of the routed A0 (22 spare
cells, no cell added, moved or resized), whose 48 nets are routed with every
other A0 wire held (runs/eco-2.rst); C0 from its patched RTL to GDS at
833.33 ps with its hand-off views and spare map, signed off; D0 from its
patched RTL (SRAM clock gates, and gates on the lanes' single-pass stages
and the accumulator's adders) to GDS with its own clock steps, its hand-off
views and spare map, signed off at 102.5 mW (runs/d0-1.rst to d0-4.rst);
E0 from D0's netlist to GDS in a die 20 % smaller than A0's, on its first
floorplan (history pair under the back of accumulator pairs 2 and 3,
placement density 0.70, channels closed to cells), with its hand-off views,
spare map and picture, signed off at 102.9 mW (runs/e0-1.rst);
F0 from its patched RTL (the accumulator on four 256x256 with a wrapper
that has no read register, so that each word's write comes two cycles
before the next read of its bank) to GDS in E0's die with E0's pins, with
its own constraints, macro places (two facing pairs over 24 um channels,
the history pair under their back) and region table, its hand-off views,
spare map and picture, signed off at 100.9 mW from a clean checkout
(runs/f0-1.rst to f0-3.rst, signoff-12.rst), and its congestion map at global route, drawn after f0-3 from that run's clock-tree
layout (runs/f0-3.rst).
The hand-off Liberty views of every level now give clk a minimum period
within its period, and clk_ctl one at all (make view-period).

Open:

- F0's clock tree passes with little margin: skew 78.9 ps over all sinks
  against 80, and banks 2 and 3 clocked 0.6 and 0.7 ps ahead of their
  address registers at SS; the latest sinks are the accumulator's shared
  read register, two 128-flop gated groups between the banks. Its hold is
  +5.4 ps at FF, without added margin.
- A build of F0 in the working tree (run f0-2) gave another global
  placement than the clean build from the same inputs; why was not found.
  F0 rebuilt from scratch (f0-3) has the clean build's placement.
- The frozen check of the sign-off command counts each net with new VIA12s
  on M1 pins as an M1 change (49), so B1 ends SIGNOFF OPEN, not PASS, and
  is not signed off by the command. The XOR stands in (signoff/pending).
  The row was tried again in signoff-10 and signoff-12, and once more with
  `signoff run signoff/nbu_b1.toml --only frozen` on that run's build, with
  the same 49 nets.
- Mutants that the sign-off command's bench does not catch: 92 and 93
  (the lane clock-gate enable stuck at 1) and 102 and 103 (a row-buffer bank
  that reads without its read request) in the control draws of A0 and B1,
  92 in C0's and 93 in D0's, E0's and F0's; tests/gating and
  tests/sram_access catch them (F0's 93 in CI).
  Survivor 24 of C0's draw (the dw output gate without its reset term) is
  caught by tests/c0_stream_out, not by the command's bench. Mutant 27 of
  the B1 draw (the zero flag of one operand of a partial-sum adder stuck at
  0) survives; its equivalence from reset ended undecided twice
  (tests/mutant_b1_27), so it is not proved.
- D0's, E0's and F0's line and branch coverage is 99.8 % and 99.7 %: the FP32 adder's
  underflow result (nbu_fp32_add.sv, lines 137 and 138) is no longer reached
  by the bench. In A0 it was reached only by the accumulator's adders
  working on data that no output reads, which D0 no longer clocks. The
  adder test (tests/adder), whose 217 directed cases include flushed
  results, covers it on the D0 and F0 copies.
- The stream lockstep test of C0 is not run on D0, E0 or F0, whose output
  stages are A0's: it checks C0's skid registers and fails on A0's stages by design.
- D0's worst hold is +9.0 ps, a port path; the three earlier D0 layouts gave
  +3.7 to +9.5 ps, each on another path, and no hold margin beyond A0's was
  added. E0's worst hold is +7.4 ps at the fast corner (a scan input of
  the gamma store's read register), also without added margin.
- The memory wrappers' single-port assertion: the sign-off command's bench
  fails a run on a failed assertion, but it draws its mutants from the RTL
  without assertions, so the assertion catches none of them. The memory
  access test (tests/sram_access) reports a read and a write requested in
  one cycle without them (design review row R2), on all six levels.
- The sign-off DRC deck ran on 192, 192, 191 and 194 of the die's 522
  windows for A0, B1, C0 and D0, on 163 of E0's 435 and on 162 of F0's 435;
  the rest rests on the router's whole-die check.
- E0's power (102.9 mW) is 0.4 mW above D0's, where the plan expected a
  little less from shorter wires; it is within the 110 mW goal.
- F0's accumulator test cannot catch the removal of the drain read's
  guard against an update read in the same cycle: the drain never runs
  while a word is read for an update, which the accumulator's own
  assertion checks, so the guard only backs that argument up.
- F0's global route leaves 13 gcell edges over the adjusted capacity by
  one track (f0-3; f0-2's 29 lay over the history pair, where east-west
  nets cross it on M6), with free tracks on every one; detailed routing
  closed them with no violation.
- E0 was balanced against no other E0 cluster here: its mean insertion is
  recorded for the chip top (doc/integration.rst), which balances E0
  clusters on it.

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
| `make d0` | D0: the patched RTL copy (the B1 change and eco/d0_*.patch), synthesis, layout in A0's die with A0's pins and D0's own clock steps, GDS, views and spare map |
| `make d0-ci-flow`, `make view-period` | D0 through placement with its checks, pins against A0's, equivalence and the early sign-off; the views' minimum periods of every level against its clocks |
| `make e0` | E0: D0's RTL copy and netlist in E0's outline (flow/e0_config.mk), with its macro places and A0's pins scaled to its edges, D0's clock steps, GDS, views and spare map |
| `make e0-ci-flow`, `make e0-pins-bad`, `make e0-timing` | E0 through placement with its floorplan and outline checks, its pins against A0's edges and order, equivalence and the early sign-off; the pin order check on its two bad inputs; placed timing by unit |
| `make own-checks`, `make own-checks-b1`, `make own-checks-c0`, `make own-checks-d0`, `make own-checks-e0` | the project's own sign-off scripts on A0, B1, C0, D0 and E0 (B1 adds the XOR, the wiring of every net against A0, the spare count and the equivalence; C0 the pin and die check, its mean clock insertion against A0's and the tests of its RTL changes; D0 the pin and die check, its insertion and SRAM lead against A0's, and the count of each SRAM's clock edges; E0 its outline, its pins against A0's edges and order, its SRAM lead and the count of each SRAM's clock edges) |
| `make f0` | F0: its RTL copy (D0's patches and eco/f0_*.patch), its constraints with the 256x256 in the SRAM derate list, synthesis, layout in E0's die with E0's pins, its own macro places (flow/f0_config.mk) and D0's clock steps, GDS, views, spare map and picture |
| `make f0-ci-flow`, `make f0-pins`, `make f0-pins-bad`, `make f0-timing` | F0 through placement with its floorplan and constraint checks, equivalence and the early sign-off; its die and pins against E0's, and that check on its two bad inputs; placed timing by unit with the paths of flow/f0_paths.txt |
| `make f0-congestion` | F0's routing congestion map at global route: OpenROAD's global router on the clock-tree layout, its heat map (doc/images/f0_congestion.png) and the usage of the two accumulator channels and their mouths (about 11 minutes on 4 threads, not part of `make f0`) |
| `make own-checks-f0` | E0's own scripts on F0's copy and layout, with F0's SRAMs, E0 as the reference of the pins, die and mean insertion, and F0's accumulator test |
| `make signoff` | A0, B1, C0, D0, E0 and F0, then the sign-off command and the own scripts of the six, four at a time |
| `make image`, `make d0-image`, `make e0-image`, `make f0-image` | the layout pictures of the routed A0, D0, E0 and F0 DEFs (D0's, E0's and F0's with each SRAM's clock gate and buffer ringed) |

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts, OpenROAD,
Yosys, Verilator, KLayout and Python 3. build/ may be a link to a folder
elsewhere; every result is rebuilt from committed files, and nothing built
is committed.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification (with the C0 speed grade, the D0 stepping, the E0 area derivative and the F0 memory derivative), interface, integration notes, design review, B1 implementation, layout pictures |
| rtl/ | SystemVerilog of A0, one module per file, top `nbu` |
| eco/ | the B1 changes of the RTL and bench, C0's timing changes, D0's power changes and F0's accumulator on four 256x256 with its bench file list, as patches |
| model/ | bit-exact reference model with its B1 switch, and the generator of tests/cases/ |
| tb/ | self-checking top-level testbench and simulation models |
| tests/ | generated test cases, unit tests (A0, and the B1 quantizer), the FP32 adder test, the lockstep tests of C0's RTL changes against A0, the clock-gate activity and memory access tests, the pin and die check's cases, bad inputs of the own checks (among them E0's pin order), F0's accumulator and lane-count tests |
| constraints/ | func and shift modes, the flow's own file, and C0's and F0's additions to it (C0's files are A0's at its period, F0's A0's with its SRAMs, written by make) |
| flow/ | floorplan, macro, pin, grid, scan, spare, clock, routing and B1 change scripts, C0's settings and pin placement, D0's settings and clock steps, E0's settings, macro places and pin placement, and F0's settings, macro places and named paths |
| scripts/ | checks of the project's own, reports, CI |
| signoff/ | sign-off configurations of A0, B1, C0, D0, E0 and F0, locked limits, open items |
| runs/ | table of runs and a record of each that decided something |
| tools/ | everything that names the four tools, with their versions |
