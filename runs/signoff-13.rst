signoff-13: release 1.6
=======================

What was run
------------

A fresh clone of commit 54c44f1 with build/ a link to an empty folder, and
one ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in it. It built A0 and
its views, B1, C0, D0, E0 and F0 with theirs from synthesis (about 28
minutes), then signed the six levels off, four at a time (``signoff run``
of signoff 1.6d with ``-j 4``, then each level's own scripts). The call
took 180 minutes and ended with make's status 2: E0 failed the sign-off
command on hold and D0 failed one own script.

Two settings were changed after it, each for one level, and that level was
rebuilt from the clock tree on in the working build, which holds copies of
the clean build's stage outputs (``make e0`` and ``make d0``, each with
``THREADS=8``; a stage is redone only when its inputs' content changes):

- E0 repairs hold to 20 ps (commit 5f73d47), final DEF 7a84f820...;
- D0 asks a memory clock lead of 20 ps (commit ba1edb7), final DEF
  dc32cb5f....

Each was then signed off by one ``signoff run signoff/<level>.toml
--record`` with its own --out (``-j 3`` for E0, ``-j 6`` for D0), and its own scripts, and F0's, whose clock
means are held to E0's, ran again. The clone was then brought to commit
ba1edb7 and ``make d0 e0 THREADS=8`` rebuilt the two levels there from
their changed stages: their final DEFs have the MD5 sums of the working build's (dc32cb5f... for D0, 7a84f820... for E0).

CI's constraint check then failed on constraints/flow.sdc, whose query for
A0's missing NONFINITE register matched nothing in A0. Commit ab5ffff reads
the control registers whole and looks for that register by name, which
gives the same constraints. The working build rebuilt every level from
it: the clock-tree stage ran again on each and wrote the same database, so
no later stage ran, and every final DEF kept its MD5 (A0 7e02e746..., B1
379baf06..., C0 2e7f4cb6..., D0 dc32cb5f..., E0 7a84f820..., F0
0b69e7c0...).

The committed runs/signoff.csv is the clean run's with E0's and D0's rows
as the two later runs wrote them.

Verdicts
--------

The clean run, commit 54c44f1:

.. code-block:: text

   SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 of 10 failed
   SIGNOFF PASS nbu_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of C0: 0 of 14 failed
   SIGNOFF PASS nbu_f0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of F0: 0 of 15 failed
   SIGNOFF FAIL nbu_e0 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of E0: 0 of 14 failed
   SIGNOFF PASS nbu_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of D0: 1 of 14 failed
   SIGNOFF OPEN nbu_b1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   own checks of B1: 0 of 14 failed

E0's failure, with hold repaired to 10 ps:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 928 s
           fail hold/func/FF: -0.003617 ns (at least 0), scan_in[3] to u_dw_out.g_slot[0].word_q[48]$_DFF_P_/SI; 1 of 22731 endpoints miss, by 0.003617 ns in all
           fail hold/shift/FF: -0.003617 ns (at least 0), scan_in[3] to u_dw_out.g_slot[0].word_q[48]$_DFF_P_/SI; 1 of 33560 endpoints miss, by 0.003617 ns in all

D0's failed own script, with a memory clock lead of 15 ps:

.. code-block:: text

   slow: u_gamma_buf.g_bank[3].u_bank.u_macro clock pin leads its earliest launcher by -0.5 ps, under 0 ps (u_gamma_buf.g_bank[3].u_bank.write_q$_DFF_P_/CLK)
   fast: u_gamma_buf.g_bank[3].u_bank.u_macro clock pin leads its earliest launcher by -0.4 ps, under 0 ps (u_gamma_buf.g_bank[3].u_bank.address_q[4]$_DFF_P_/CLK)
   clock tree: FAIL build/d0/flow/final.def: ... memory lead at least -0.5 ps at u_gamma_buf.g_bank[3].u_bank.u_macro (slow) ...

The later runs:

.. code-block:: text

   SIGNOFF PASS nbu_e0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of E0: 0 of 14 failed
   own checks of F0: 0 of 15 failed
   SIGNOFF PASS nbu_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of D0: 0 of 14 failed

The record check reads "not applicable" with --record: it wrote the
figures instead of comparing them.

B1's frozen item was tried again, as its pending row asks, and counted the
change's 48 nets with new VIA12s as a change of M1:

.. code-block:: text

   OPEN  frozen       7 of 8 items passed, 170 s
           fail layer/M1: 48 changes: _000076_ (VIA12 new at 197.343 5.085), _001183_ (VIA12 new at 160.785 19.629), ...

Figures
-------

The command's figures of each level, as written to runs/signoff.csv:

.. code-block:: text

   nbu     figures: bench_row_cycles=4112 bench_turnaround_cycles=29 synth_cells=48532 die_area_um2=49754 core_area_um2=47794 cell_area_um2=8828.6
             wire_length_um=5.38e+05 power_mw=149.09 period_ns=1 setup_slack_ns=0.052467 hold_slack_ns=0.008476 ...
   nbu_b1  figures: ... synth_cells=49023 ... power_mw=149.1 period_ns=1 setup_slack_ns=0.052467 hold_slack_ns=0.008964 ...
   nbu_c0  figures: ... synth_cells=49644 ... cell_area_um2=8784.2 power_mw=178.6 period_ns=0.83333 setup_slack_ns=0.00448 hold_slack_ns=0.008136 ...
   nbu_f0  figures: ... synth_cells=47012 die_area_um2=39781 cell_area_um2=8223.8 power_mw=100.98 period_ns=1 setup_slack_ns=0.032705 hold_slack_ns=0.007498 ...
   nbu_e0  figures: ... synth_cells=48410 die_area_um2=39781 cell_area_um2=8837.8 power_mw=103.2 period_ns=1 setup_slack_ns=0.033131 hold_slack_ns=0.008045 ...
   nbu_d0  figures: ... synth_cells=48410 ... cell_area_um2=8760.6 power_mw=102.87 period_ns=1 setup_slack_ns=0.029423 hold_slack_ns=0.01438 ...

The mutant draws of the command: survivors 92 and 106 (control) on A0,
93 and 107 (control) on B1, 24 (all), 92 and 106 (control) on C0, 27 (all),
93 and 107 (control) on D0 and E0, and 93 and 107 (control) on F0. 92 and
93 are the lane clock gate's enable stuck at 1 (tests/gating), 106 and 107
the gate of the formats taken at the port left open (tests/ports,
tests/cases/ports/take_gate_open.patch, in CI), 24 C0's dw output gate
without its reset term (tests/c0_stream_out), and 27 the zero flag of
operand a of the second partial-sum adder stuck at 0, which no test
catches (README, Open).

Layout
------

Every level routed with no violation left by the router. At global route 3 (A0), 13 (C0), 14 (D0 of the clean run), 7 (E0 of the
clean run) and 7 (F0) gcell edges exceeded the adjusted capacity by one
track each, all with free tracks. The router's own timer after routing: A0
+46.2 ps, C0 -1.7 ps (the partial-sum adder path that sign-off's timer
reads at +4.5 ps, see the integration notes), D0 +17.6 ps (after its
change), E0 +19.7 ps (after its change), F0 +26.5 ps.

Clock crossings and views
-------------------------

make clock-cross's script and make view-period's check were run on the
clean build (A0, B1, C0, F0) and on the rebuilt D0 and E0; their figures
are in the integration notes (Clocks, B1 stepping). C0's slow view gives
clk 834.3 ps against 833.33 ps, so view-period fails on C0 alone.

Not run
-------

Seeds 2 and 3 of the drc check, which draw other windows of the deck, were
not run on this release's GDS; the deck ran on 105 of 522 windows (87 of
435 for E0 and F0). No GDS XOR against release 1.5 was made: every level
has a new layout.
