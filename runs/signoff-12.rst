signoff-12: release 1.5
=======================

What was run
------------

A fresh clone of commit 00102e9 with build/ a link to an empty folder, and
one ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in it. It built A0
and its views, B1, C0, D0, E0 and F0 with theirs (about 30 minutes), then
signed the six levels off, four at a time (SIGNOFF_PARALLEL = 4,
``signoff run`` of signoff 1.6d with ``-j 4``, then each level's own
scripts). The call took 176 minutes and
ended with make's status 0. Its runs/signoff.csv, which now holds F0's
figures beside those of release 1.4, is committed as written.

After it, on the same build: seeds 2 and 3 of the drc check on F0's GDS
(``signoff run signoff/nbu_f0.toml --only drc --seed N -j 3``, each with
its own --out), the GDS XOR of A0 to E0 against release 1.4's clean build
(signoff-10), and the GDS XOR of F0 against run f0-3's working build.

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
   own checks of F0: 0 of 14 failed
   SIGNOFF PASS nbu_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of D0: 0 of 13 failed
   SIGNOFF OPEN nbu_b1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   own checks of B1: 0 of 13 failed

The record check reads "not applicable" with --record: it wrote the
figures instead of comparing them (F0: "14 figures were written to
runs/signoff.csv, not compared").

B1's frozen item was tried again, as its pending row asks, and counted the
same 49 nets with new VIA12s as a change of M1:

.. code-block:: text

   OPEN  frozen       7 of 8 items passed, 153 s
           fail layer/M1: 49 changes: _000038_ (VIA12 new at 194.805 8.829), _000076_ (VIA12 new at 194.751 8.865), ...

A0 to E0 against release 1.4
----------------------------

The final DEFs have release 1.4's MD5 sums: 395df5e7... (A0), e59921e8...
(B1), a92b0cd8... (C0), 26277b2f... (D0) and 6be9c470... (E0). The
figures that the command wrote for them are release 1.4's (the committed
runs/signoff.csv gained F0's 14 rows and changed no other). scripts/gds_xor.py
against the GDS of signoff-10, for each of the five:

.. code-block:: text

   MASKS CHANGED: none
   XOR EMPTY: 25 base layers of nbu compared, 7 of them absent from both; 34 interconnect layers listed

F0 (nbu_f0)
-----------

F0's placed DEF is 4c30c466..., its clock-tree DEF 84f2a118... and its
final DEF 17ef8ad8..., those of run f0-3 in the working build, and the GDS
XOR against f0-3's GDS changes no mask. The command's figures are f0-3's:

.. code-block:: text

   figures: bench_row_cycles=4112 bench_turnaround_cycles=29 synth_cells=46696 die_area_um2=39781
     core_area_um2=37969 cell_area_um2=8216.1 wire_length_um=5.1666e+05 power_mw=100.86 period_ns=1
     setup_slack_ns=0.025177 hold_slack_ns=0.005403 ...

Own clock-tree script, E0's means as the reference:

.. code-block:: text

   slow  clk      mean register insertion  232.6 ps, reference  217.9 ps, +14.7 ps
   slow  clk_ctl  mean register insertion  216.3 ps, reference  201.6 ps, +14.7 ps
   fast  clk      mean register insertion  145.9 ps, reference  132.5 ps, +13.4 ps
   fast  clk_ctl  mean register insertion  128.3 ps, reference  121.1 ps, +7.2 ps
   clock tree: PASS build/f0/flow/final.def: clk insertion at most 269.0 ps, clk_ctl insertion at most 218.4 ps,
     skew at most 78.9 ps, memory lead at least 0.6 ps at u_grad_acc.g_bank[2].u_bank.u_macro (slow),
     mean insertion at most 14.7 ps from the reference's, ...

The other own scripts gave f0-3's results: SLVT 14.81 % (8,442 of 56,992
cells), 14 memories clocked in exactly their enabled cycles over the
29,016 cycles of the workload, pins and die as E0's (323 pins), the
accumulator test (6 runs, no assertion error), the adder test (4,217
cases) and the row-reduction lockstep test (3,000 rows).

DRC windows on this F0 GDS: seeds 2 and 3 passed with no marker
(913 and 920 s), and scripts/drc_windows.py over the sign-off run and the
two seeds:

.. code-block:: text

   build/signoff-f0: 87 clips, 87 windows, 87 not drawn by the runs before
   build/drc-f0-s2: 87 clips, 87 windows, 45 not drawn by the runs before
   build/drc-f0-s3: 87 clips, 87 windows, 30 not drawn by the runs before
   DRC WINDOWS: 162 of the die's 435 windows (29 x 15, 9.770 x 9.360 um) drawn by 3 runs

The other 273 windows were not run through the deck; the router's check
over the whole die (own scripts) found no violation.

Record compared
---------------

With F0's figures in runs/signoff.csv, one more ``signoff run
signoff/nbu_f0.toml -j 8`` without --record ran on the same build (its own
--out, 26 minutes) and compared them:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nbu_f0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
