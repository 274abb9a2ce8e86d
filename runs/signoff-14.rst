signoff-14: release 1.7
=======================

What was run
------------

A fresh clone of commit 868d1b1, the RTL change that makes pass one take a
tile's formats from the context table when it takes the tile's first data
beat in the cycle in which the port takes them, with build/ a link to an
empty folder, and one ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in
it. The call built A0 and its views, B1, C0, D0, E0 and F0 with theirs
from synthesis (about 25 minutes), then signed the six levels off, four at
a time (``signoff run`` of signoff 1.6d with ``-j 4``, then each level's
own scripts). As the build ended and the sign-off runs began, the clone was
brought to commit dca1c8f, which adds the tile gap test (tests/tile_gap) to
CI and to every level's own scripts and changes no input of any stage or of
the sign-off command. The call took 143 minutes and ended with make's
status 2.

E0 failed the sign-off command's electrical check: the repair after its
clock tree had removed the buffer of dw_tready, so that the port met an AND
gate directly. Its sign-off was stopped after that check, before its own
scripts and before it wrote its figures.

E0 was then laid out twice more from the clock tree on, in a second clone
whose build folder holds copies of the clean build's stage outputs (``make
e0 THREADS=8``; a stage is redone only when its inputs' content changes),
each time signed off by one ``signoff run signoff/nbu_e0.toml`` with its
own --out:

- commits c456849 and 692145b: E0's clock-tree stage sets every buffer or
  inverter on a signal port's net dont_touch before D0's clock steps and
  their repair, and fails if a signal port that meets a cell meets none
  after them (flow/e0_post_cts.tcl). Every port kept its buffer, and the
  electrical check passed, but hold failed at FF by 1.3 ps on one scan
  input, which the router's timer read at +16.1 ps; that run was stopped
  after its slack check.
- commit f9eb72f: E0 also repairs hold to 30 ps. Signed off with
  ``-j 4 --record``, then its own scripts and F0's, whose clock means are
  held to E0's, ran again.

The clean clone was then brought to commit f9eb72f, and ``make e0
THREADS=8`` there rebuilt E0 from its clock tree with the same final DEF
(MD5 d6b9cebe...). ``make image d0-image`` drew A0's and D0's pictures
there. The committed runs/signoff.csv is the clean run's with E0's rows as
the last E0 run wrote them.

Final DEFs: A0 7f47ed78..., B1 d20dc922..., C0 1761e05d..., D0
c27adac3..., E0 d6b9cebe..., F0 1901a425....

Verdicts
--------

The clean run, commit 868d1b1 brought to dca1c8f (E0's line is absent,
since its sign-off was stopped):

.. code-block:: text

   SIGNOFF PASS nbu_f0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of F0: 0 of 16 failed
   SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 of 11 failed
   SIGNOFF PASS nbu_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of C0: 0 of 15 failed
   SIGNOFF PASS nbu_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of D0: 1 of 15 failed
   SIGNOFF OPEN nbu_b1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   own checks of B1: 0 of 15 failed

E0 in the clean run:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1000 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: dw_tready

E0 with its port buffers held, hold repaired to 20 ps:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 719 s
           fail hold/func/FF: -0.001322 ns (at least 0), scan_in[11] to u_row_buf.g_bank[0].u_bank.write_data_q[59]$_DFF_P_/SI; 1 of 22731 endpoints miss, by 0.001322 ns in all
           fail hold/shift/FF: -0.001322 ns (at least 0), scan_in[11] to u_row_buf.g_bank[0].u_bank.write_data_q[59]$_DFF_P_/SI; 1 of 33560 endpoints miss, by 0.001322 ns in all

E0 at commit f9eb72f, and the own scripts run after it:

.. code-block:: text

   SIGNOFF PASS nbu_e0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of E0: 0 of 15 failed
   own checks of F0: 0 of 16 failed

D0's failed own script:

.. code-block:: text

   slow: clk skew 92.2 ps over 80 ps (u_grad_acc.g_bank[5].u_bank.u_macro/clk to u_row_buf.g_bank[1].u_bank.address_q[1]$_DFF_P_/CLK)
   clock tree: FAIL build/d0/flow/final.def: clk insertion at most 261.1 ps, clk_ctl insertion at most 215.7 ps, skew at most 92.2 ps, memory lead at least 14.4 ps at u_grad_acc.g_bank[6].u_bank.u_macro (fast), ...

D0's clock steps had already put the skew over all sinks at 93.3 ps at the
slow corner after the tree (reports/clock_tree_cts.txt): they keep each
memory at least 20 ps ahead of its earliest launching register at both
corners, and a lead of 20 to 28 ps at the fast corner is 35 to 48 ps at the
slow one. No D0 setting was changed in this run (README, Open).

The record check reads "not applicable" with --record: it wrote the
figures instead of comparing them.

B1's frozen item was tried again, as its pending row asks, and counted the
change's 48 nets with new VIA12s as a change of M1:

.. code-block:: text

   OPEN  frozen       7 of 8 items passed, 144 s
           fail layer/M1: 48 changes: _000038_ (VIA12 new at 197.667 7.515), _000076_ (VIA12 new at 195.345 19.629), ...

Figures
-------

The command's figures of each level, as written to runs/signoff.csv:

.. code-block:: text

   nbu     bench_row_cycles=4112 bench_turnaround_cycles=29 synth_cells=48710 cell_area_um2=8768.8 power_mw=148.72
             setup_slack_ns=0.038695 hold_slack_ns=0.014561 ...
   nbu_b1  synth_cells=48287 power_mw=148.73 setup_slack_ns=0.038696 hold_slack_ns=0.015138 ...
   nbu_c0  synth_cells=50309 cell_area_um2=8987.8 power_mw=178.71 period_ns=0.83333 setup_slack_ns=0.016545 hold_slack_ns=0.004493 ...
   nbu_d0  synth_cells=48082 cell_area_um2=8713.2 power_mw=102.51 setup_slack_ns=0.020299 hold_slack_ns=0.011139 ...
   nbu_e0  synth_cells=48082 die_area_um2=39781 cell_area_um2=9322.5 power_mw=103.19 setup_slack_ns=0.03254 hold_slack_ns=0.01175 ...
   nbu_f0  synth_cells=47006 die_area_um2=39781 cell_area_um2=8202.8 power_mw=100.88 setup_slack_ns=0.016504 hold_slack_ns=0.008841 ...

The mutant draws of the command: survivors 27 (all), 92 and 106 (control)
on A0; 27, 93 and 107 on B1; 24, 27, 92 and 106 on C0; 93 and 107 on D0,
E0 and F0. 92 and 93 are the lane clock gate's enable stuck at 1
(tests/gating), 106 and 107 the reset term of the enable of the clock gate
of the formats taken at the port stuck at 1, so that the gate stays open
(tests/ports, tests/cases/ports/take_gate_open.patch, in CI), 24 C0's dw
output gate without its reset term (tests/c0_stream_out), and 27 the zero
flag of operand a of the second partial-sum adder stuck at 0, which no
test catches (README, Open).

Layout
------

Every level routed with no violation left by the router. At global route
9 (A0), 9 (C0), 8 (D0), 5 (E0 at f9eb72f) and 3 (F0) gcell edges exceeded
the adjusted capacity by one track each, all with free tracks. The router's
own timer after routing: A0 +27.6 ps, C0 +11.3 ps (at 833.33 ps), D0 +10.3
ps, E0 +21.9 ps, F0 +8.9 ps. E0's hold repair to 30 ps left 12,349 hold
buffers in its routed netlist (D0 5,720, A0 6,062, F0 3,953), and its
utilization rose from 68.2 % placed to 71.3 % final.

Clock crossings and views
-------------------------

scripts/clock_cross.tcl, with the inputs that make clock-cross gives it,
and scripts/view_period_check.py, with the periods that make view-period
gives it, were run on the clean build (A0, B1, C0, D0, F0) and on the E0 of
commit f9eb72f; their figures are in the integration notes (Clocks, B1
stepping). Every view is within its level's periods: C0's slow view gives
clk 822.0 ps against 833.33 ps. scripts/liberty_delta.py compared B1's, C0's
and D0's views with A0's.

Not run
-------

Seeds 2 and 3 of the drc check, which draw other windows of the deck, were
not run on this release's GDS; the deck ran on 105 of 522 windows (87 of
435 for E0 and F0). No GDS XOR against release 1.6 was made: every level
has a new layout.
