signoff-7: sign-off of A0 and B1 from a clean checkout, release 1.1
===================================================================

What was run
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
9dcb5f0, with build/ a link to an empty folder. It built A0 from synthesis
to GDS and its views, then B1 from the routed A0 (patched RTL copy and its
synthesis, the edit, the routing of the change with every other A0 wire
held, the splice, final report, GDS, views, XOR, spare count and map), and
ran ``signoff run`` (signoff 1.6d) and the own scripts for nbu and then for
nbu_b1. runs/signoff.csv is the one this run wrote. The whole run took
152 minutes and make ended with status 0. The A0 and B1 DEFs
are byte for byte those of the working build; the GDS files differ from the
working build's only in their time stamps (KLayout's layout compare found
the same cells and shapes).

A0 (nbu)
--------

**SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record.**

.. code-block:: text

   PASS  slack        36 of 36 items passed, 352 s
   PASS  clocks       16 of 16 items passed, 962 s
   PASS  gatesim      24 of 24 items passed, 2245 s
   PASS  ir           2 of 2 items passed, 1819 s
   PASS  drc          3 of 3 items passed, 2616 s
   PASS  mutants      2 of 2 items passed, 2725 s
   SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +24.4 ps at SS, hold +8.2 ps at FF, power 148.3 mW, IR drop 1.09 %
(VDD) and 1.00 % (VSS), coverage 100 % of lines and branches, mutants 30 of
30 and 18 of 20 in control logic (survivors 92 and 102, which tests/gating
and tests/sram_access catch). The A0 database and GDS are those of release
1.0; the Liberty views are new, timed on the extracted wires.

Own scripts, ``make own-checks``: 0 of 9 failed.

.. code-block:: text

   scan shift: PASS build/flow/final.def: 16 chains of 660 to 661 flops (10562 in all, ...)
   clock tree: PASS build/flow/final.def: clk insertion at most 232.0 ps, clk_ctl insertion at most 211.0 ps, skew at most 61.5 ps, ...
   slvt share: PASS build/flow/final.def: 8060 SLVT of 57772 standard cells, 13.95% against at most 32% ...
   spares: PASS build/flow/final.def: 1880 cells in 40 clusters, 228.6 um2, 2.68% ...; the farthest of 55892 logic cells 24.4 um from a cluster
   ROUTER DRC: 0 violations over the whole die of build/flow/6_final.odb
   own checks: 0 of 9 failed

B1 (nbu_b1)
-----------

**SIGNOFF OPEN nbu_b1 (not signed off): 28 passed; open: frozen; not
applicable: antenna, rebuilt, levels, faults, record.**

.. code-block:: text

   OPEN  frozen       7 of 8 items passed, 297 s
           fail layer/M1: 49 changes: _000038_ (VIA12 new at 194.805 8.829), ... and 44 more [open: tool: ...]
   PASS  slack        36 of 36 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  rtl          6 of 6 items passed, 894 s
   PASS  gatesim      24 of 24 items passed, 2224 s
   PASS  drc          3 of 3 items passed, 2463 s
   PASS  mutants      2 of 2 items passed, 2612 s
   PASS  goals        7 of 7 items passed
   SIGNOFF OPEN nbu_b1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Setup +14.6 ps at SS (release 1.0: +4.6), hold +8.2 ps at FF, power
148.3 mW, IR drop 1.09 %, coverage 100 %, mutants 29 of 30 and 18 of 20 in
control logic; cells_added, cells_removed, cells_resized and cells_moved 0,
nets_rerouted 49 (release 1.0: 705). The only open item is the frozen
check's M1 item, the tool row of signoff/pending. Survivor 27 stays listed
(tests/mutant_b1_27: the equivalence check from reset was undecided);
survivors 93 and 103 are those that tests/gating and tests/sram_access
catch, on A0 and on the B1 copy.

Own scripts of B1, ``make own-checks-b1``: 0 of 13 failed.

.. code-block:: text

   gating: PASS workload: 199 gates, 194 closed on all 166 quiet edges after the last beat, ... (B1 copy)
   sram_access: PASS workload: 18 macros on 29042 cycles, ... (B1 copy)
   scan shift: PASS build/b1/flow/final.def: 16 chains of 660 to 661 flops (10562 in all, ...)
   xcheck: PASS build/b1/flow/final.def: 380 cycles, 13 outputs read 380 times, faults: 0, 2 s
   clock tree: PASS build/b1/flow/final.def: clk insertion at most 232.0 ps, clk_ctl insertion at most 211.0 ps, skew at most 61.5 ps, ...
   ROUTER DRC: 0 violations over the whole die of build/b1/flow/6_final.odb
   MASKS CHANGED: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6
   XOR EMPTY: 25 base layers of nbu compared, 7 of them absent from both; 34 interconnect layers listed
   WIRING PASS: 61015 nets: 60966 held, 49 the change's, 0 moved with a reason, 0 unexplained; clock nets changed 0; supply nets changed 0
   SPARE USE PASS: 22 spares used (amax 10, nonfinite 12), no cell added, removed or resized
   b1-equiv rtl: Verdict: EQUIVALENT (exit 0)
   b1-equiv layout: Verdict: EQUIVALENT (exit 0)
   own checks of B1: 0 of 13 failed

DRC windows
-----------

The drc check of both levels ran the deck on 105 of the die's 522 windows.
Further runs of that check alone (``--only drc --seed N``, each with its
own --out) on GDS files with the same shapes, in the working build:

.. code-block:: text

   A0, scripts/drc_windows.py over the run of record and seeds 2 and 3:
   build/signoff: 105 clips, 105 windows, 105 not drawn by the runs before
   build/drc-a0-s2: 105 clips, 105 windows, 52 not drawn by the runs before
   build/drc-a0-s3: 105 clips, 105 windows, 35 not drawn by the runs before
   DRC WINDOWS: 192 of the die's 522 windows (29 x 18, 9.686 x 9.840 um) drawn by 3 runs
   B1, the same:
   build/signoff-b1: 105 clips, 105 windows, 105 not drawn by the runs before
   build/drc-b1-s2: 105 clips, 105 windows, 52 not drawn by the runs before
   build/drc-b1-s3: 105 clips, 105 windows, 35 not drawn by the runs before
   DRC WINDOWS: 192 of the die's 522 windows (29 x 18, 9.686 x 9.840 um) drawn by 3 runs

Every run passed with no marker (seed 2: 2232 s for A0 and 2037 s for B1 at
-j 4; seed 3: 2318 and 2350 s at -j 3). The seeds draw overlapping sets, so
three runs reached 192 windows, and the other 330 were not run by the
deck; a fourth seed would have added fewer still. The router's own check over the whole die
(own-router-drc) found 0 violations on A0 and on B1.

Hand-off views
--------------

make views and make b1-views built GDS, LEF, Liberty and SPEF for the slow
and fast corners, the netlist and the SDC of both modes for A0 and B1. The
Liberty views are timed on the extracted wires (read back from the SPEF)
since commit e2fc1cc. B1 against A0: the LEF holds the same blocks in
another order (scripts/lef_compare.py), both SDC files are identical, and
Liberty has the same pins and arcs, with the ctl_* output arcs up to 55.9 ps
later at the slow corner and 22.6 ps at the fast one, dx_tvalid, row_tready
and dw_tvalid up to 13.6 ps, and every other pin within 2.5 ps
(scripts/liberty_delta.py, first table entry).
