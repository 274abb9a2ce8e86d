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

This is release 1.7. Pass one now takes a tile's formats as the port took
them also when it takes the tile's first data beat in the cycle in which
the port takes the formats, which happens on an idle block when that beat
comes several cycles after the header (specification, Tiles and contexts;
tests/tile_gap). Every level is built from that RTL and was laid out again
from synthesis. Every signal pin keeps release 1.5's layer, place and shape
(flow/a0_pins.def, written by `make a0-pin-file` from the placement of
commit 00102e9; flow/pins.tcl, which placed them there by edge, is no
longer part of the build and runs only at that commit), and the B1 change
was made again on the new A0 with the same 22 spares.

Its figures come from run signoff-14 (runs/signoff-14.rst): one `make
signoff SIGNOFF_ARGS=--record THREADS=8` in a clean checkout of commit
868d1b1 with an empty build folder, brought as its build ended to commit
dca1c8f, which adds the tile gap test to the own scripts and changes no
stage input (143 minutes). It gave SIGNOFF PASS for A0, C0, D0 and F0 and
SIGNOFF OPEN for B1 on the frozen M1 tool row alone; D0's own clock-tree
script failed on the skew over all sinks (see Open), and E0 failed the
sign-off command's electrical check: the repair after its clock tree had
removed the buffer of dw_tready, so that the port met a gate directly.
E0's clock-tree stage now holds the buffers at its signal ports through
that repair (flow/e0_post_cts.tcl, commits c456849 and 692145b), and, after
a layout with it missed hold by 1.3 ps at FF on one scan input, repairs
hold to 30 ps (commit f9eb72f). E0 was rebuilt from the clock tree on, with
`THREADS=8`, in a working build that holds copies of the clean build's
earlier stages, signed off by one `signoff run --record` of its own, and
its own scripts and F0's, whose clock means are held to E0's, ran again;
the clean checkout, brought to commit f9eb72f, rebuilt E0 with the same
final DEF (MD5 d6b9cebe...). A0, B1, C0, D0 and F0 have the clean run's
figures. Later commits add records and documents, which change no build
result. The documents are those of the last commit.

- **A0 is signed off**: SIGNOFF PASS for nbu, and all 11 own scripts pass.
- **B1 is not signed off**: SIGNOFF OPEN for nbu_b1, on the frozen check's
  M1 item alone, which counts each net with new VIA12s on M1 pins as a
  change of M1 (48, the change's own nets), although no M1 shape changes.
  That item is a tool row in signoff/pending, and the XOR of A0 and B1,
  empty over every device layer, M1 and V0, stands in for it. The row was
  tried again in signoff-14. All 15 own scripts of B1 pass.
- **C0 is signed off**: SIGNOFF PASS for nbu_c0 at 833.33 ps, and all 15 own
  scripts pass. Its slow Liberty view gives clk a minimum period of 822.0
  ps, within 833.33 ps.
- **D0 is signed off by the command**: SIGNOFF PASS for nbu_d0 at 1.0 GHz
  with 102.5 mW on the sign-off workload (goal at most 110 mW, A0
  148.7 mW). 14 of its 15 own scripts pass; the clock-tree script fails,
  since the skew over all sinks, memory clock pins included, is 92.2 ps at
  the slow corner against 80 ps (see Open).
- **E0 is signed off**: SIGNOFF PASS for nbu_e0 at 1.0 GHz in a die of
  39,781 um2 (goal at most 39,800 um2, A0 49,754 um2) with 103.2 mW, and
  all 15 own scripts pass.
- **F0 is signed off**: SIGNOFF PASS for nbu_f0 at 1.0 GHz in E0's die
  (39,781 um2, goal 39,700 to 39,800 um2) with E0's pins and 100.9 mW (goal
  at most 110 mW), and all 16 own scripts pass, among them the pins and die
  against E0's and the mean insertion within 30 ps of E0's.
- No ECO stage was run on any level. E0 was laid out twice more from the
  clock tree on: with its port buffers held, which missed hold by 1.3 ps,
  and then also with hold repaired to 30 ps.

| Target (specification) | Limit | A0 | B1 | C0 | D0 | E0 | F0 |
|---|---|---|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF OPEN**: frozen M1 item, tool row (signoff/pending) | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** |
| setup slack, SS | >= 0 at 1.0 ns | +38.7 ps | +38.7 ps | +16.5 ps at 833.33 ps | +20.3 ps | +32.5 ps | +16.5 ps |
| hold slack, all corners | >= 0 | +14.6 ps (FF) | +15.1 ps (FF) | +4.5 ps (FF) | +11.1 ps (FF) | +11.8 ps (FF) | +8.8 ps (FF) |
| shift mode (100 MHz) | >= 0 | setup +4.81 ns, hold +14.6 ps | setup +4.81 ns, hold +15.1 ps | setup +4.74 ns, hold +4.5 ps | setup +4.74 ns, hold +11.1 ps | setup +4.75 ns, hold +11.8 ps | setup +4.70 ns, hold +8.8 ps |
| row_cycles, bench | <= 4,160 | 4,112 | 4,112 | 4,112 (3.43 us) | 4,112 | 4,112 | 4,112 |
| turnaround_cycles, bench | <= 40 | 29 | 29 | 29 | 29 | 29 | 29 |
| turnaround under dw back-pressure, ports test | <= 40 | 29 in 9 of 9 runs | 29 in 9 of 9 runs | 29 in 9 of 9 runs | 29 in 9 of 9 runs | 29 in 9 of 9 runs | 29 in 9 of 9 runs |
| a tile's formats with a gap after its header, tile gap test | those of the context at the first data beat's acceptance | 17 of 17 runs | 17 of 17 runs | 17 of 17 runs | 17 of 17 runs | 17 of 17 runs | 17 of 17 runs |
| cells | about 50,000 with spares | 48,710 after synthesis, 1,880 spares, 18 SRAMs | A0's cells, 22 spares reconnected | 50,309 after synthesis, 1,920 spares, 18 SRAMs | 48,082 after synthesis, 1,880 spares, 18 SRAMs | D0's netlist, 1,848 spares, 18 SRAMs | 47,006 after synthesis, 1,786 spares, 14 SRAMs |
| clock insertion clk / clk_ctl, SS | <= 350 / 420 ps | 212.0 / 213.7 ps mean (233.8 / 215.2 ps at most, own script) | the A0 tree and its wires, unchanged | 220.9 / 213.4 ps mean (234.6 / 216.1 ps at most); register means +8.9 / -0.3 ps from A0's at SS, +5.3 / -0.9 ps at FF, within 30 ps (own script) | 221.9 / 213.3 ps mean (261.1 / 215.7 ps at most); register means +9.9 / -0.4 ps from A0's at SS, +4.2 / -0.4 ps at FF, within 30 ps; every SRAM 14.4 ps or more ahead of its launching registers (own script) | 225.2 / 207.0 ps mean (245.0 / 209.4 ps at most); balanced against other E0 clusters, not A0; every SRAM 7.0 ps or more ahead of its launching registers (own script) | 209.6 / 199.1 ps mean (226.3 / 202.7 ps at most); register means -15.6 / -7.9 ps from E0's at SS, -6.4 / -4.7 ps at FF, within 30 ps; every SRAM 6.3 ps or more ahead of its launching registers (own script) |
| clock skew | <= 80 ps over every sink | 58.7 ps (own script) | the same | 49.4 ps (own script) | **92.2 ps** at SS, memory clock pins included (own script; see Open) | 66.4 ps (own script) | 66.1 ps (own script) |
| clock slew | <= 60 ps | 50.9 ps | 50.9 ps | 49.4 ps | 47.9 ps | 51.5 ps | 47.9 ps |
| static IR drop | <= 3 % | 1.09 % | 1.09 % | 1.30 % | 0.68 % | 0.68 % | 0.68 % (12 mW a 256x256) |
| power, workload | recorded | 148.7 mW (131.3 mW SRAMs) | 148.7 mW | 178.7 mW (157.2 mW SRAMs) | **102.5 mW** (87.2 mW SRAMs, of which 4.7 mW on their clock pins), goal at most 110 mW | **103.2 mW** (87.2 mW SRAMs, of which 4.7 mW on their clock pins), goal at most 110 mW | **100.9 mW** (85.5 mW SRAMs, of which 3.6 mW on their clock pins), goal at most 110 mW |
| DRC, sign-off deck | 0 | 0 on the 105 of 522 windows that it runs | 0 on 105 | 0 on 105 | 0 on 105 | 0 on the 87 of 435 windows that it runs | 0 on 87 of 435 |
| DRC, router over the whole die | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7, the change on M2 to M5 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| coverage, lines and branches | >= 90 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | 99.8 %, 99.7 % (the FP32 adder's underflow result, see Open) | 99.8 %, 99.7 % (D0's RTL, see Open) | 99.8 %, 99.7 % (the same adder lines, see Open) |
| mutants caught, all and control | bars of the command | 96.7 %, 90 % | 96.7 %, 90 % | 93.3 %, 90 % | 100 %, 90 % | 100 %, 90 % | 100 %, 90 % |
| equivalence, netlist against RTL | proved | equiv and rtl checks passed | equiv and rtl checks passed; make b1-equiv proves both steps | equiv and rtl checks passed; make c0-equiv on the placed netlist | equiv and rtl checks passed; make d0-equiv on the placed netlist | equiv and rtl checks passed; make e0-equiv on the placed netlist | equiv and rtl checks passed; make f0-equiv on the placed netlist |
| SLVT share | <= 32 % | 14.09 % (8,584 of 60,904 cells) | 14.09 % (the same cells) | 20.04 % (12,392 of 61,831 cells) | 9.35 % (5,610 of 60,000 cells) | 16.03 % (10,669 of 66,552 cells) | 19.41 % (10,979 of 56,560 cells) |
| spares | 2 to 3 % of cell area, <= 25 um | 2.61 %, farthest logic cell 24.5 um | the same cells | 2.61 %, farthest logic cell 24.5 um | 2.62 %, farthest logic cell 24.4 um | 2.42 %, farthest logic cell 21.1 um | 2.65 %, farthest logic cell 21.6 um |
| outline | near 1.6:1, 54 % start, fixed (E0: at most 39,800 um2, 1.5:1 to 2.2:1, 68.2 % start) | die 280.908 x 177.12 um, core 1.60:1, 54.2 % placed, 55.5 % final | the same | A0's die and core; 54.7 % placed, 55.9 % final | A0's die and core; 54.2 % placed, 55.4 % final | **die 283.338 x 140.40 um = 39,781 um2** (goal at most 39,800), core 2.05:1, 68.2 % placed, 71.3 % final | E0's die and core (**39,781 um2**, goal 39,700 to 39,800), 66.8 % placed, 68.1 % final |
| scan | 16 balanced chains | 16 chains of 661 to 662 flops, shift simulation passes | the same 16 chains, shift simulation passes | 16 chains of 668 to 669 flops, shift simulation passes | 16 chains of 661 to 662 flops, shift simulation passes | 16 chains of 662 to 663 flops, shift simulation passes | 16 chains of 593 to 594 flops, shift simulation passes |
| no unknown output after reset | none | none (13 control outputs over 380 cycles, four-state) | none (the same simulation on B1) | none (the same simulation on C0) | none (the same simulation on D0) | none (the same simulation on E0) | none (the same simulation on F0, with its models) |
| clock gates close when idle | every gate | 196 of 201 gates closed in every idle window, 5 open by their enable | the same on the B1 copy | the same on the C0 copy | 219 of 224 gates closed in every idle window, 5 open by their enable | 219 of 224 gates closed in every idle window, 5 open by their enable | 203 of 208 gates closed in every idle window, 5 open by their enable |
| memories read only when asked | every macro | 18 of 18 macros, no read or write without its request | the same on the B1 copy | the same on the C0 copy | the same on the D0 copy; each SRAM clocked in exactly its enabled cycles on the routed netlist (make own-macro-clock) | the same on the E0 copy; each SRAM clocked in exactly its enabled cycles on the routed netlist | 14 of 14 macros on the F0 copy, its 256-bit banks and shared read register included; each SRAM clocked in exactly its enabled cycles on the routed netlist |
| B1 change size | <= 30 gates a change | | amax 10, NONFINITE 11 and a flop (22 spares) | written into the RTL | written into the RTL | written into the RTL | written into the RTL |
| cells added, moved, resized | 0 | | 0, 0, 0 |  |  |  |  |
| nets whose wiring B1 changes | the change's own | | the change's 49 nets, 48 of them routed anew; the other 64,128 held, no clock or supply net changed (make b1-wiring) |  |  |  |  |
| masks that B1 changes | metal only | | V1, M2, V2, M3, V3, M4, V4, M5, V5, M6 | every mask (full-mask stepping) | every mask (full-mask stepping) | every mask (full-mask stepping) | every mask (full-mask stepping) |
| base-layer XOR, A0 against B1 | empty | | **empty** over 25 layer and datatype pairs (every device layer, M1, V0) |  |  |  |  |
| die, pins and macro places | A0's | | the same | **the same** (make c0-pins) | **the same** (make d0-pins) | own die; A0's pins on A0's edges in A0's order with A0's layers and shapes, positions scaled (make e0-pins); A0's macro row, history pair moved east | E0's die and pins exactly (make f0-pins: 323 pins, LEF as E0's); its own macro places, two facing 256x256 pairs with the history pair under their back |
| signal pins against release 1.5 | kept | layer, place and shape of release 1.5 (flow/a0_pins.def) | the same | the same | the same | A0's, scaled to its edges | E0's |
| Liberty views' minimum period of clk / clk_ctl, SS | within the period | 967.0 / 609.2 ps | 967.0 / 609.4 ps | 822.0 / 631.8 ps at 833.33 / 1,666.67 ps | 987.8 / 596.9 ps | 978.1 / 663.7 ps | 991.1 / 593.5 ps |
| clk_ctl early / late against clk at its pin, at most | given to the top | 30.2 / 20.9 ps | 30.1 / 21.0 ps | 33.2 / 24.4 ps | 26.6 / 25.7 ps | 40.5 / 40.5 ps | 27.0 / 29.4 ps |

The DRC rows: the sign-off command's deck on ASAP7 runs on a share of the
die's 10 um windows, 105 of 522 in A0's die and 87 of 435 in E0's; other
seeds of the drc check, which draw other windows, were not run on this
release's layouts. The router's own check of the routed database over the
whole die (make own-router-drc) finds no violation on any of the six.

Power by part, D0, E0 and F0 against A0 (power runs of signoff-14,
scripts/power_table.py):

| Part | A0 (mW) | D0 (mW) | E0 (mW) | F0 (mW) |
|---|---|---|---|---|
| SRAM power of the requirements, added to every SRAM (F0: 12 mW a 256x256) | 80.00 | 80.00 | 80.00 | 80.00 |
| SRAM clock pins | 48.42 | 4.70 | 4.70 | 3.56 |
| SRAM inputs, outputs and leakage | 2.89 | 2.50 | 2.49 | 1.95 |
| lanes | 7.89 | 6.78 | 7.10 | 7.14 |
| clock tree | 3.19 | 2.78 | 2.72 | 2.63 |
| accumulator | 2.71 | 2.31 | 2.49 | 2.10 |
| rest of the logic | 3.63 | 3.45 | 3.68 | 3.50 |
| total | 148.72 | 102.51 | 103.19 | 100.88 |

E0 takes 0.68 mW more than D0, all of it in the logic (lanes, accumulator
and the rest). Its hold repair to 30 ps left 12,349 hold buffers in its
routed netlist against D0's 5,720, and its cell area is 9,322.5 um2
against D0's 8,713.2 um2. F0 takes 2.31 mW less than E0: its four
accumulator SRAMs see one access a cycle in pass one where E0's eight see
two (1.14 mW less on the clock pins), their inputs, outputs and leakage
take 0.54 mW less, and the accumulator logic, with 1,024 fewer read-data
flops, takes 0.39 mW less.

Closed: A0 from RTL to GDS with its hand-off views, signed off from a clean
checkout; B1 as a scripted metal-only change of the routed A0 (22 spare
cells, no cell added, moved or resized), whose 48 routed nets are laid
with every other A0 wire held; C0 from its patched RTL to GDS at 833.33 ps
with its hand-off views and spare map, signed off, its slow view within
its period; D0 from its patched RTL (SRAM clock gates, and gates on the
lanes' single-pass stages and the accumulator's adders) to GDS with its own
clock steps, its hand-off views and spare map, signed off by the command at
102.5 mW; E0 from D0's netlist to GDS in a die 20 % smaller than A0's, with
its hand-off views, spare map and picture, signed off at 103.2 mW; F0 from
its patched RTL (the accumulator on four 256x256) to GDS in E0's die with
E0's pins, with its hand-off views, spare map and picture, signed off at
100.9 mW. On every level the row ingress takes a tile's formats at the port
and pass one uses them also when it takes the first data beat in the cycle
of that take; the tile gap test (tests/tile_gap) passes 17 of 17 runs, with
gaps of 0 to 100 cycles between a header and its first data beat, and the
ports test (tests/ports) 9 of 9 with a turnaround of 29 cycles under
throttled and stopped dw streams. The hand-off views of every level give
clk a minimum period within its period, and clk_ctl one at all (make
view-period). The integration notes give, for each level, how early and
late clk_ctl may arrive against clk (make clock-cross).

Open:

- D0's clock tree: the skew over all sinks, memory clock pins included, is
  92.2 ps at the slow corner against the specification's 80 ps, so D0's own
  clock-tree script fails (the sign-off command's skew check, at the port
  registers, passes). D0's clock steps clock each memory at least 20 ps
  ahead of its earliest launching register at both corners on placement
  estimates and take back a larger lead with delay buffers only while the
  lead stays 20 ps or more at both. The fast corner binds, and a 20 ps lead
  there is 35 to 48 ps at the slow one (u_grad_acc.g_bank[5]: 28.4 ps fast,
  47.6 ps slow after routing); with registers from 196.3 to 261.1 ps that
  puts the earliest memory pin 92.2 ps ahead of the latest register. Release
  1.6's D0 met 80 ps with the same settings (76.1 ps). The earlier D0 runs
  (flow/d0_route.mk) met one of skew and routed lead and missed the other
  with a lead of 15 or 20 ps; no ECO stage or setting was tried here.
- The frozen check of the sign-off command counts each net with new VIA12s
  on M1 pins as an M1 change (48), so B1 ends SIGNOFF OPEN, not PASS, and
  is not signed off by the command. The XOR stands in (signoff/pending).
  The row was tried again in signoff-14 with the change's 48 nets.
- Mutants that the sign-off command's bench does not catch: 92 and 93
  (the lane clock-gate enable stuck at 1) on every level, caught by
  tests/gating; 106 and 107 (the reset term of the clock gate of the
  formats taken at the port stuck at 1, so the gate stays open) on every
  level, caught by tests/ports (tests/cases/ports/take_gate_open.patch, in
  CI); survivor 24 of C0's draw (the dw output gate without its reset
  term), caught by tests/c0_stream_out. Mutant 27 of the A0, B1 and C0
  draws (the zero flag of operand a of the second partial-sum adder stuck
  at 0) survives and no test catches it: by the reasoning of
  tests/mutant_b1_27 it changes nothing, since that operand is never
  subnormal, but its equivalence from reset ended undecided on B1's copy,
  so it is not proved.
- D0's, E0's and F0's line and branch coverage is 99.8 % and 99.7 %: the FP32 adder's
  underflow result (nbu_fp32_add.sv, lines 137 and 138) is not reached by
  the bench, since D0 no longer clocks the accumulator's adders on data
  that no output reads. The adder test (tests/adder), whose 217 directed
  cases include flushed results, covers it on the D0 and F0 copies.
- The stream lockstep test of C0 is not run on D0, E0 or F0, whose output
  stages are A0's: it checks C0's skid registers and fails on A0's stages by design.
- Hold margins differ by level: C0 and F0 repair hold to 10 ps and end with
  +4.5 and +8.8 ps at FF; A0 and D0 repair to 20 ps, since detailed routing
  took about 10 ps from the path of a scan input to the head of its chain
  beside the pin; E0 repairs to 30 ps, since on those paths the router's
  timer reads about 17 ps more hold than sign-off's, which costs E0 12,349
  hold buffers (D0: 5,720).
- The sign-off DRC deck ran on 105 of the die's 522 windows for A0, B1, C0
  and D0 and on 87 of 435 for E0 and F0, one seed each; the rest rests on
  the router's whole-die check.
- E0's power (103.2 mW) is 0.7 mW above D0's, where the plan expected a
  little less from shorter wires; the hold buffers of its 30 ps margin are
  the largest difference found. It is within the 110 mW goal.
- E0 was balanced against no other E0 cluster here: its mean insertion is
  recorded for the chip top (doc/integration.rst), which balances E0
  clusters on it. F0's clk mean is -15.6 ps from E0's at SS, against 30.
- The memory wrappers' single-port assertion: the sign-off command's bench
  fails a run on a failed assertion, but it draws its mutants from the RTL
  without assertions, so the assertion catches none of them. The memory
  access test (tests/sram_access) reports a read and a write requested in
  one cycle without them (design review row R2), on all six levels.
- F0's accumulator test cannot catch the removal of the drain read's
  guard against an update read in the same cycle: the drain never runs
  while a word is read for an update, which the accumulator's own
  assertion checks, so the guard only backs that argument up.
- The port rules rest on what the ports and tile gap tests drive: a
  CTX_FORMAT write about 100 cycles after the tile's first data beat,
  dw_tready stopped, throttled and random, and gaps of 0 to 100 cycles
  between a header and its first data beat on an idle block with dx_tready
  and dw_tready high. That a write acting in the very cycle of the
  acceptance is seen follows from the RTL (the take reads the table
  registers as they stand after that cycle's write) and was not simulated
  at that cycle; nor was a gap while the block is busy with the tile
  before. At LANES = 4, which the build does not use, a row-buffer bank
  conflict can hold an accepted beat in the ingress for one cycle; both
  tests run at LANES = 2 only.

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
| `make clock-cross` | the worst setup and hold slack between clk and clk_ctl of every level at SS and FF (build/clock_cross.txt), from which the integration notes take how early and late clk_ctl may arrive |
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
| tests/ | generated test cases, unit tests (A0, and the B1 quantizer), the ports test (formats at the port, turnaround under dw back-pressure), the tile gap test (a tile's formats with gaps after its header), the FP32 adder test, the lockstep tests of C0's RTL changes against A0, the clock-gate activity and memory access tests, the pin and die check's cases, bad inputs of the own checks (among them E0's pin order), F0's accumulator and lane-count tests |
| constraints/ | func and shift modes, the flow's own file, and C0's and F0's additions to it (C0's files are A0's at its period, F0's A0's with its SRAMs, written by make) |
| flow/ | floorplan, macro, pin, grid, scan, spare, clock, routing and B1 change scripts, A0's signal pins as released in 1.5 (a0_pins.def, generated by `make a0-pin-file`; pins.tcl, which placed them at commit 00102e9, is outside the build), C0's settings and pin placement, D0's settings and clock steps, E0's settings, macro places, pin placement and port-buffer hold after the clock tree, and F0's settings, macro places and named paths |
| scripts/ | checks of the project's own, reports, CI |
| signoff/ | sign-off configurations of A0, B1, C0, D0, E0 and F0, locked limits, open items |
| runs/ | table of runs and a record of each that decided something |
| tools/ | everything that names the four tools, with their versions |
