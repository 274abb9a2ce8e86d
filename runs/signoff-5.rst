signoff-5: whole sign-off of B1 in the working build
=====================================================

What was run
------------

``signoff run signoff/nbu_b1.toml -j 8 --out build/signoff-b1`` (signoff
1.6d) on the B1 built by ``make b1-final`` from the change of commit 2122b25
(a spare INVx1 of its own for the inverter behind the compare's repair copy),
in the working build, whose A0 is that of run signoff-3. It was run without
--record, so its record check could not pass. The own scripts of B1 ran
afterwards on the same layout (``make own-checks-b1``, commit 8e8111a, whose
change routes to the same database).

Verdict
-------

**SIGNOFF FAIL nbu_b1: 28 passed; failed: frozen, record; not applicable:
antenna, rebuilt, levels, faults.** The frozen check's M1 item is the tool
row of signoff/pending; the record item needs a run with --record (run
signoff-6). Every other check passed.

.. code-block:: text

   FAIL  frozen       7 of 8 items passed
           fail layer/M1: 508 changes: _000038_ (VIA12 new at 194.805 8.829), ... and 503 more
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for nbu_b1: run once with --record, and commit it
   figures: bench_row_cycles=4112 bench_turnaround_cycles=29 synth_cells=47963 die_area_um2=49754
            core_area_um2=47794 cell_area_um2=8540.7 wire_length_um=5.3409e+05 power_mw=148.27
            setup_slack_ns=0.004566 hold_slack_ns=0.008209 timed_endpoints=56343

Setup is +4.6 ps at SS in func mode, on the amax clock gate's enable from
lane_max_q[1] (the qualified amax_take), and the lane choice no longer
misses. Hold is +8.2 ps at FF, the worst slew 253 ps (limit 320 ps) at a
select of the lane maximum, IR drop 1.09 % on VDD, power 148.3 mW,
coverage 100 % of lines and branches. The frozen check gave cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 705.

Mutants: 29 of 30 caught in the whole draw and 18 of 20 in control logic.
Survivor 93 is the lane clock-gate enable stuck at 1, which the clock-gate
activity test (tests/gating) catches. Survivor 27 holds the zero flag of
operand a of the partial-sum adder in u_row_reduce.g_partial[1] at 0. That
flag only flushes a subnormal a to zero. The a input of that adder is the
constant -0 at a row's first step, and otherwise one of its two partial
registers, which hold only results of the same adder, and the adder flushes
subnormal results to zero. No subnormal reaches a, so the change is
equivalent in this context. This rests on reading rtl/nbu_row_reduce.sv and
rtl/nbu_fp32_add.sv; the command did not prove it, and no test can show
it.

Own scripts of B1
-----------------

``make own-checks-b1``: 0 of 9 failed.

.. code-block:: text

   scan shift: PASS build/b1/flow/final.def: 16 chains of 660 to 661 flops
   xcheck: PASS build/b1/flow/final.def: 380 cycles, 13 outputs read 380 times, faults: 0
   clock tree: PASS, slvt share: PASS (13.95%), spares: PASS, outline: PASS
   XOR EMPTY: 25 layers of nbu compared, 7 of them absent from both
   SPARE USE PASS: 22 spares used (amax 10, nonfinite 12), no cell added, removed or resized
   b1-equiv rtl: Verdict: EQUIVALENT (exit 0)
   b1-equiv layout: Verdict: EQUIVALENT (exit 0)
