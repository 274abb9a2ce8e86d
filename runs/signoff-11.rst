signoff-11: first release run with F0, not release 1.5
======================================================

What was run
------------

A fresh clone of commit 2434dbf with build/ a link to an empty folder, and
one ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in it. It built A0
and its views, B1, C0, D0, E0 and F0 with theirs (about 32 minutes), then signed
the six levels off, four at a time (SIGNOFF_PARALLEL = 4, ``signoff run``
of signoff 1.6d with ``-j 4``, then each level's own scripts): F0, E0, A0
and C0 first, then D0 and B1. Seeds 2 and 3 of the drc check ran on this
run's F0 GDS after its sign-off, each with its own --out.

It is not release 1.5: F0's own clock-tree script failed (below), so the
call ended with a failing status and F0's layout was changed after it (run f0-3).
Its runs/signoff.csv was not committed; release 1.4's stays.

A0 to E0 against release 1.4
----------------------------

The final DEFs of the clone have the MD5 sums of release 1.4: 395df5e7...
(A0), e59921e8... (B1), a92b0cd8... (C0), 26277b2f... (D0) and
6be9c470... (E0). scripts/gds_xor.py found no mask changed between the GDS
of release 1.4's clean build (signoff-10) and this clone's, for each of the
five:

.. code-block:: text

   MASKS CHANGED: none
   XOR EMPTY: 25 base layers of nbu compared, 7 of them absent from both; 34 interconnect layers listed

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 of 9 failed
   SIGNOFF PASS nbu_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of C0: 0 of 13 failed
   SIGNOFF PASS nbu_e0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of E0: 0 of 13 failed
   SIGNOFF PASS nbu_f0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of F0: 1 of 14 failed
   SIGNOFF PASS nbu_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of D0: 0 of 13 failed
   SIGNOFF OPEN nbu_b1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   own checks of B1: 0 of 13 failed

The whole call took 174 minutes and ended with make's status 2, from F0's
own scripts alone. B1's frozen item was tried again, as its pending row
asks, and counted the same change.

A0, C0 and E0 give the figures of signoff-10 (setup +24.4, +17.6 and +22.7
ps, hold +8.2, +8.1 and +7.4 ps, power 148.26, 178.96 and 102.87 mW), and D0
and B1 the same verdicts.

F0 (nbu_f0)
-----------

F0's final DEF is 0657df75...; it is not run f0-2's, whose global
placement had differed from the same inputs (runs/f0-2.rst). The sign-off
command passed every check: setup +40.7 ps at SS (a row-reduction adder),
hold +7.3 ps at FF (a scan input of the row ingress's skid register),
shift setup +4.65 ns, slew 49.8 ps, IR drop 0.68 %, power 101.19 mW (goal
at most 110 mW), die 39,780.66 um2 (goal 39,700 to 39,800), utilization
68.2 % routed, coverage 99.8 % of lines and 99.7 % of branches, mutants
100 % and 95 % with survivor 93 as before.

The own clock-tree script failed on F0's mean insertion against E0's:

.. code-block:: text

   clock tree: FAIL build/f0/flow/final.def: clk insertion at most 269.5 ps, clk_ctl insertion at most 234.9 ps,
     skew at most 79.3 ps, memory lead at least 1.7 ps at u_grad_acc.g_bank[3].u_bank.u_macro (slow),
     mean insertion at most 31.3 ps from the reference's, ...

Means (ps, routed, own script): clk 233.1 at SS and 146.3 at FF, clk_ctl
232.9 and 138.2, against E0's 217.9, 132.5, 201.6 and 121.1. On this
placement the clk tree came out 15 ps later than E0's (240.2 ps mean on
placement estimates after the tree, against 228.1 in run f0-2 and 217.9 in
E0), and the clock step balances clk_ctl to within 10 ps of clk, so clk_ctl
followed it to 31.3 ps over E0's mean. The latest clk sink is the
accumulator's shared read register (waiting_q[11], 269.5 ps), whose two
128-flop gated groups stand between the banks. The other 13 own scripts
passed.

DRC windows on this F0 GDS: seeds 2 and 3 passed with no marker, and
scripts/drc_windows.py counts 162 of the die's 435 windows over the sign-off
run and the two seeds (87, 46 and 29 new).

The fix (run f0-3) balances F0's clk_ctl to within 20 ps of its clk.
