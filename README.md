# Bukhara-NBU

Bukhara-NBU is the layer-normalization backward unit of an FP8 training
accelerator, one per vector cluster (32 on the die). For each row of 4,096
elements it takes FP8 activations and gradients with the saved mean and
reciprocal deviation, returns the FP8 input gradient dx with a per-tensor
power-of-two scale and a running amax, and accumulates the FP32 weight and
bias gradients of a tile of rows, which it drains at tile end. It is one
flat ASAP7 block of about 50,000 cells and 18 SRAMs, closed at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C), with spare cells for a metal-only
respin (B1).

![Routed layout of nbu: the SRAMs in a band along the north edge, the logic below them, pins on the west, east and south edges](doc/images/layout.png)

Routed layout, 280.9 x 177.1 um (drawn by `make image` from the final DEF).

## Targets and results

Figures come from the sign-off runs signoff-1 and signoff-2
(runs/signoff-1.rst) and from the runs named in runs/README.rst. signoff-2,
the whole run of `make signoff` on the layout that commit 5df1525 builds,
ended in **SIGNOFF PASS** (29 checks passed, 5 not applicable). The design
is nevertheless not yet signed off as a whole: the project's own four-state
reset simulation, which covers what the command does not, fails on scan_out
(signoff/pending), and the respin B1 is still to come.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| clock, slow corner (SS, 0.63 V, 100 C) | 1.0 ns | setup slack +46.7 ps | signoff-1 |
| hold, all corners | >= 0 | +9.1 ps (FF) | signoff-1 |
| shift mode, fast corner hold (R3) | >= 0 | +9.1 ps; setup +4.74 ns | signoff-1 |
| row_cycles (bench) | <= 4,160 | 4,112 | signoff-1, bench |
| turnaround_cycles (bench) | <= 40 | 29 | signoff-1, bench |
| cells after synthesis | about 50,000 with spares | 48,312 + 1,880 spares, 18 SRAMs | synth-1 |
| clock insertion clk / clk_ctl | <= 350 / 420 ps | 211.7 / 211.0 ps mean (SS) | signoff-1 |
| clock skew over every sink | <= 80 ps | 42.0 ps (sign-off), 61.6 ps (own script) | signoff-1 |
| clock slew | <= 60 ps | 46.7 ps | signoff-1 |
| IR drop (static) | <= 3 % | VDD 1.09 %, VSS 1.00 % | signoff-1 |
| power, workload at TT | recorded | 148.8 mW (131.3 mW SRAMs) | signoff-1 |
| routing layers | M2 to M7 | 0 nets above M7, 0 DRC | signoff-1 |
| SLVT share | <= 32 % | 22.5 % | signoff-1, own scripts |
| spares | 2 to 3 % of cell area, <= 25 um | 2.67 %, 24.4 um | signoff-1, own scripts |
| outline | near 1.6:1, 54 % start | die 280.908 x 177.12 um, core 276.588 x 172.8 um (1.60), 54.2 % placed, 55.1 % final | place-1, signoff-1 |
| scan | 16 chains within one flop | 660 to 661 flops, shift simulation passes | own scripts |
| coverage | >= 90 % | lines 100 %, branches 99.4 % | signoff-1 |
| no unknown output after reset | none | 12 scan_out unknown in func mode (open) | own scripts |

Closed: RTL (frozen, see below), model, bench (11 runs, mutants),
constraints, layout to GDS with the hand-off views, sign-off checks other
than those named above. Open: the four-state miss on scan_out, mutant 92
(a clock-gate enable that changes power only), and the metal-only respin (B1).

RTL freeze: the RTL is frozen at commit d3e3f92 (rtl/ last changed in
0d1fe71 and 9968f72). From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit.

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI) |
| `make synth`, `make place` | synthesis, and the layout through detailed placement, into build/ |
| `make final`, `make views` | the routed GDS and DEF, and the hand-off views (LEF, Liberty and SPEF by corner, netlist, SDC by mode) |
| `make signoff` | the whole design from a clean checkout to GDS, then the full sign-off and the project's own scripts |
| `make image` | the layout picture of the routed DEF |

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts, OpenROAD,
Yosys, Verilator, KLayout and Python 3. build/ may be a link to a folder
elsewhere; every result is rebuilt from committed files.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file, top `nbu` |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tb/ | self-checking top-level testbench and simulation models |
| tests/ | generated test cases, unit tests of the arithmetic |
| constraints/ | func and shift modes, and the flow's own file |
| flow/ | floorplan, macro, pin, grid, scan, spare, clock and routing scripts |
| scripts/ | checks of the project's own, reports, CI |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | table of runs and a record of each that decided something |
| tools/ | everything that names the four tools, with their versions |
