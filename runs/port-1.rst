port-1: the port rules of the row ingress laid out on every level
=================================================================

The row ingress now takes a tile's formats when the port accepts the first
data beat of the tile's first row, and accepts a data beat of a tile's
first row only once the drain has read its words (commit e0ad63a). Every
level is built from that RTL, so every level was laid out again from
synthesis in the working build, with ``make final views b1 c0 d0 e0 f0
THREADS=8`` and the sign-off command's timing groups (``signoff run
signoff/<level>.toml --only slack,clocks``, each with its own --out) after
each change below. The runs were read at placement and after routing; the
whole sign-off of the result is run signoff-13.

Bench and ports test
--------------------

On the new RTL the locked bench passes 12 of 12 tests with row_cycles 4,112
and turnaround_cycles 29, as before. The ports test (tests/ports, commit
27f186d) on release 1.5's RTL (commit 71f1eaa) fails 5 of its 9 runs: with
dw_tready throttled and stopped the turnaround is 342, 42, 43 and 64
cycles, and the tile whose first data beat is accepted before a
CTX_FORMAT write takes the written format (1,024 dx and 4,008 dw beats
differ from the model). On the new RTL it passes 9 of 9 on A0, B1, C0, D0
and F0 with a turnaround of 29, and its three bad RTL copies
(tests/cases/ports) each fail it.

First layout
------------

The first layout of the new RTL (before the flow changes below) signed
A0's timing off (setup +14.8 ps, hold +8.6 ps, slew 48.4 ps) but left B1
3.4 ps short of setup at SS, from ``u_quant.lane_max_q[3]`` through the
change's spare AND2 (``spare_25_and2x2_1``) to the enable of the amax clock
gate, about 20 um from the spare grid. The router's timer on the paths the
change touches (make b1-timing): the lane maximum from +126.0 ps on A0 to
-4.2 ps on B1, the amax gate from +66.6 to -23.2 ps. C0 passed with +1.1 ps.
The flow had placed A0's signal pins by edge from the new placement, and
they moved by up to 42 um from release 1.5's, which the chip top of a
drop-in block cannot follow.

Changes made from what was read (commit 553c050):

- every signal pin of A0, and so of every level in A0's die, takes release
  1.5's layer, place and shape (flow/a0_pins.def, written by make
  a0-pin-file from commit 00102e9's placement);
- A0's layout holds the endpoints that the B1 change loads to 120 ps (amax
  gate and amax_valid) and 160 ps (lane maximum) of setup uncertainty,
  about the change's cost on the router's timer, only for a netlist without
  B1's NONFINITE register (constraints/flow.sdc);
- the five nets that the change taps are kept through repair on A0
  (flow/spares.tcl): with the tighter repair alone the B1 change failed with
  ``no net u_quant.g_lane[0].u_quantize.special``, as repair had folded the
  flag into an inverter pair.

Hold
----

With release 1.5's pins, A0 and B1 missed hold at FF on the sign-off
command's timer by 1.05 and 1.15 ps, from ``scan_in[4]`` to the scan input
of ``u_scale.g_context[31].entry_exp_q[2]``, the head of its chain beside
the pin, where the flow's own timer read +0.6 ps after detailed routing.
A0 now repairs hold to 20 ps (flow/route.mk). The result: A0 passes the
slack, electrical and clocks groups with setup +52.5 ps and hold +8.5 ps;
B1 passes the slack group with setup +52.5 ps and hold +9.0 ps. The B1
change takes 22 spares (amax 10, NONFINITE 12), rewires 48 nets and
changes V1 to M6, as in release 1.5; its base-layer XOR is empty; make
b1-timing reads +219 ps on A0 and +156 ps on B1 for the lane maximum, and
+225 and +152 ps for the amax gate.

The working build's record of the other levels' slack group was lost with
the machine, which stopped during a rebuild. A hold miss of 3.6 ps at FF
from ``scan_in[3]`` to the scan input of ``u_dw_out.g_slot[0].word_q[48]``,
the head of a chain beside its pin, was read there and taken for D0's, and
D0 was set to repair hold to 20 ps like A0 (commit 54c44f1). The clean build
of that commit (run signoff-13) shows the same miss on E0, which has D0's
netlist and repaired hold to 10 ps, on the same path by the same amount, so
the miss read in the working build may have been E0's. E0 now repairs hold
to 20 ps too (commit 5f73d47); its layout with 20 ps, built in the working
build from the clean build's placement, passes the slack group with setup
+33.1 ps and hold +8.0 ps (scan_in[9] to an accumulator bank's write
register). C0 and F0 keep 10 ps.
