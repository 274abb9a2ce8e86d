signoff-10: sign-off of A0, B1, C0, D0 and E0 from a clean checkout, release 1.4
==================================================================================

What was run
------------

A fresh clone of commit 353103b with build/ a link to an empty folder, and
one ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in it. It built A0
and its views, B1, C0, D0 and E0 with theirs (21 minutes), then signed the
five levels off, four at a time (SIGNOFF_PARALLEL = 4), each ``signoff
run`` (signoff 1.6d, ``-j 4``) and then its own scripts; B1 started when E0
ended. The whole call took 158 minutes and ended with status 0.
runs/signoff.csv is the one this run wrote, with rows for the five levels.

Two earlier clean runs of this release were stopped and are not of record.
In the first (commit ea46b84, five levels at once) the kernel
killed B1's sign-off when the five runs together held the machine's 47 GB;
make signoff now runs at most four at a time. In the second (b85f4de) E0's
sign-off found no build/e0/src/design.json, because make e0 did not build
E0's copy of the source, which only its own checks had asked for in the
working build; make e0 now does (353103b). Both had the DEF MD5 sums given
below.

A0, B1, C0 and D0 against release 1.3. The final DEFs of the clone have the
MD5 sums of release 1.3: 395df5e7... (A0), e59921e8... (B1), a92b0cd8...
(C0) and 26277b2f... (D0). scripts/gds_xor.py found no mask changed
between the GDS of release 1.3's clean build (signoff-9) and this clone's,
for each of the four:

.. code-block:: text

   MASKS CHANGED: none
   XOR EMPTY: 25 base layers of nbu compared, 7 of them absent from both; 34 interconnect layers listed

E0's final DEF has the MD5 of the working build that run e0-1 and the extra
drc seeds read (6be9c470...).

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
   SIGNOFF PASS nbu_e0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of E0: 0 of 13 failed

A0, B1, C0 and D0 give the figures of signoff-9: setup +24.4, +14.6, +17.6
and +27.3 ps, hold +8.2, +8.2, +8.1 and +9.0 ps, power 148.26, 148.27,
178.96 and 102.51 mW, IR drop 1.09, 1.09, 1.30 and 0.68 %. B1's frozen item
was tried again, as its pending row asks, with the same 49 nets.

E0 (nbu_e0)
-----------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 629 s
   PASS  clocks       16 of 16 items passed, 1334 s
   PASS  power        4 of 4 items passed, 1685 s
   PASS  ir           2 of 2 items passed, 1926 s
   PASS  gatesim      24 of 24 items passed, 3000 s
   PASS  drc          3 of 3 items passed, 3102 s
   PASS  mutants      2 of 2 items passed, 3318 s
   figures: die_area_um2=39780.66 utilisation_pct=69.42 power_mw=102.87 period_ns=1
            setup_slack_ns=0.02272 hold_slack_ns=0.00741 ir_drop_pct=0.68 clock_slew_ps=50.9

Setup +22.7 ps at SS, hold +7.4 ps at FF, shift setup +4.71 ns, clock
arrival 218.7 ps (clk) and 199.9 ps (clk_ctl) at SS, slew 50.9 ps, IR drop
0.68 % on VDD, power 102.87 mW against the goal of at most 110 mW, die
39,780.66 um2 against the goal of at most 39,800 um2, row_cycles 4,112 and
turnaround_cycles 29. Coverage, mutants and their survivor 93 are D0's, as
the RTL is.

E0's own scripts, 13 of 13, among them:

.. code-block:: text

   clock tree: PASS build/e0/flow/final.def: clk insertion at most 236.5 ps, clk_ctl insertion at most 206.4 ps,
     skew at most 67.5 ps, memory lead at least 11.8 ps at u_row_buf.g_bank[1].u_bank.u_macro (fast), ...
   outline: PASS build/e0/flow/final.def: die 283.338 x 140.400 um = 39781 um2, core 279.018 x 136.080 um,
     aspect 2.050 (2.05 planned); utilization 68.1% at placement (68.2% planned), 69.4% final, ...
   pin order: PASS build/e0/flow/final.def: 321 pins on the base's edges in the base's order, with its layers and shapes
   spares: PASS build/e0/flow/final.def: 1848 cells in 44 clusters, 225.8 um2, 2.62% of 8616.1 um2 of standard cells;
     the farthest of 56260 logic cells 21.2 um from a cluster (at most 25); 176 of 176 spare flops clocked
   ROUTER DRC: 0 violations over the whole die of build/e0/flow/6_final.odb

DRC windows
-----------

The drc check ran its deck on 105 of the die's 522 windows for A0, B1, C0
and D0, and on 87 of E0's 435. Seeds 2 and 3 of that check alone (``--only
drc --seed N``, each with its own --out, ``-j 3``) ran on E0 in the working
build, whose final DEF has the clone's MD5; scripts/drc_windows.py over this
run and the two seeds:

.. code-block:: text

   signoff-e0: 87 clips, 87 windows, 87 not drawn by the runs before
   build/drc-e0-s2: 87 clips, 87 windows, 47 not drawn by the runs before
   build/drc-e0-s3: 87 clips, 87 windows, 29 not drawn by the runs before
   DRC WINDOWS: 163 of the die's 435 windows (29 x 15, 9.770 x 9.360 um) drawn by 3 runs

Each passed with no marker. A0, B1, C0 and D0 keep the 192, 192, 191 and
194 windows of signoff-7 and signoff-9, since their GDS did not change. The
other windows were not run by the deck; the router's own check over the
whole die found 0 violations on every level.

Not run here: the chip top's timing on the E0 views, which is the
integration's.
