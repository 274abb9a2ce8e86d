signoff-9: sign-off of A0, B1, C0 and D0 from a clean checkout, release 1.3
===========================================================================

What was run
------------

A fresh clone of commit 88da075 with build/ a link to an empty folder, and
one ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in it. It built A0
and its views, B1, C0 and D0 with theirs (23 minutes), then ran the four
levels side by side, each ``signoff run`` (signoff 1.6d, ``-j 4``) and then
its own scripts. The whole call took 111 minutes and ended with
status 0. runs/signoff.csv is the one this run wrote, with rows for the
four levels.

A0, B1 and C0 against release 1.2. The final DEFs of the clone have the MD5
sums of release 1.2: 395df5e7... (A0), e59921e8... (B1) and a92b0cd8...
(C0), the first two also those of release 1.1. C0's was taken from a build
of the release 1.2 commit (89b7958) in this session, since signoff-8 did not
record it. scripts/gds_xor.py found no mask changed between that build's
GDS and the clone's, for A0, B1 and C0:

.. code-block:: text

   MASKS CHANGED: none
   XOR EMPTY: 25 base layers of nbu compared, 7 of them absent from both; 34 interconnect layers listed

D0's final DEF has the MD5 of the working build that runs d0-4 and the
extra drc seeds read (26277b2f...).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 of 9 failed
   SIGNOFF OPEN nbu_b1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   own checks of B1: 0 of 13 failed
   SIGNOFF PASS nbu_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of C0: 0 of 13 failed
   SIGNOFF PASS nbu_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of D0: 0 of 13 failed

A0, B1 and C0 give the figures of signoff-8: setup +24.4, +14.6 and
+17.6 ps, hold +8.2, +8.2 and +8.1 ps, power 148.26, 148.27 and 178.96 mW,
IR drop 1.09, 1.09 and 1.30 %. B1's frozen item was tried again, as its
pending row asks, with the same 49 nets. The mutant draws are those of
signoff-8.

D0 (nbu_d0)
-----------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1280 s
   PASS  power        4 of 4 items passed, 1721 s
   PASS  ir           2 of 2 items passed, 2030 s
   PASS  clocks       16 of 16 items passed, 2083 s
   PASS  gatesim      24 of 24 items passed, 3278 s
   PASS  drc          3 of 3 items passed, 3672 s
   PASS  mutants      2 of 2 items passed, 3827 s
   figures: bench_row_cycles=4112 bench_turnaround_cycles=29 synth_cells=48077 die_area_um2=49754
            cell_area_um2=8555.7 power_mw=102.51 period_ns=1 setup_slack_ns=0.027349 hold_slack_ns=0.00895

Setup +27.3 ps at SS, hold +9.0 ps at FF (ctl_araddr[10] to its port
register), shift setup +4.68 ns, clock arrival 215.6 ps (clk) and 197.6 ps
(clk_ctl) at SS, slew 40.7 ps, IR drop 0.68 % on VDD, power 102.51 mW
against the goal of at most 110 mW, row_cycles 4,112 and
turnaround_cycles 29. Coverage is 99.8 % of lines (874 of 876) and 99.7 %
of branches (355 of 356): the FP32 adder's underflow result is not reached
by the bench, as the README states. Mutants 30 of 30, and 19 of 20 in
control logic; survivor 93 is the lane gate's enable stuck at 1, which
tests/gating catches.

D0's own scripts, besides the nine of A0 on its copy and layout:

.. code-block:: text

   clock tree: PASS build/d0/flow/final.def: clk insertion at most 240.8 ps, clk_ctl insertion at most 201.8 ps,
     skew at most 67.5 ps, memory lead at least 10.6 ps at u_grad_acc.g_bank[5].u_bank.u_macro (fast),
     mean insertion at most 9.7 ps from the reference's, ...
   PIN DIE CHECK: PASS die, 323 pins, 18 macros as in the base
   ADDER: PASS 4217 cases
   ROW REDUCE LOCKSTEP: PASS 3000 rows, 54115 cycles, 2937 coefficients equal (1850 finite)
   macro clock count: PASS build/d0/flow/final.def: 18 macros clocked in exactly their enabled cycles,
     workload of 29058 cycles (build 568 s, run 204 s)

DRC windows
-----------

The drc check ran its deck on 105 of the die's 522 windows for each level.
Seeds 2 and 3 of that check alone (``--only drc --seed N``, each with its
own --out) ran on C0 and D0 in the working build, whose final DEFs have the
clone's MD5. scripts/drc_windows.py over the run of record and the two
seeds:

.. code-block:: text

   C0: DRC WINDOWS: 191 of the die's 522 windows (29 x 18, 9.686 x 9.840 um) drawn by 3 runs
   D0: DRC WINDOWS: 194 of the die's 522 windows (29 x 18, 9.686 x 9.840 um) drawn by 3 runs

Every run passed with no marker (19 to 26 minutes each at -j 3). The other
windows were not run by the deck; the router's own check over the whole
die found 0 violations on every level.

Not run here: the chip top's timing on the D0 views, which is the
integration's.
