signoff-6: sign-off of A0 and B1 from a clean checkout, release 1.0
===================================================================

What was run
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
fdfb6ba, with build/ a link to an empty folder. It built A0 from synthesis
to GDS and its views, then B1 from the routed A0 (patched RTL copy and its
synthesis, the metal-only change, final report, GDS, views, XOR, spare count
and map), and ran ``signoff run`` (signoff 1.6d) and the own scripts for nbu
and then for nbu_b1. runs/signoff.csv is the one this run wrote. The whole
run took 131 minutes, A0 and B1 to their views 12 minutes of it, and
make ended with status 0. The A0
and B1 DEFs are byte for byte those of the working build of runs signoff-3
and signoff-5.

A0 (nbu)
--------

**SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record.**

.. code-block:: text

   PASS  slack        36 of 36 items passed, 605 s
   PASS  clocks       16 of 16 items passed, 1126 s
   PASS  gatesim      24 of 24 items passed, 1826 s
   PASS  ir           2 of 2 items passed, 1911 s
   PASS  drc          3 of 3 items passed, 2161 s
   PASS  mutants      2 of 2 items passed, 2282 s
   SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +24.4 ps at SS, hold +8.2 ps at FF, power 148.3 mW, IR drop 1.09 %
(VDD) and 1.00 % (VSS), coverage 100 % of lines and branches, mutants 30 of
30 and 18 of 20 in control logic. The control survivors are 92 (the lane
clock-gate enable stuck at 1), which tests/gating catches, and 102 (a
row-buffer bank that reads without the read request), which
tests/sram_access catches.

Own scripts, ``make own-checks``: 0 of 8 failed (gating, sram_access, scan
shift, xcheck, clock tree, SLVT share 13.95 %, spares 2.68 % and 24.4 um,
outline).

B1 (nbu_b1)
-----------

**SIGNOFF OPEN nbu_b1 (not signed off): 28 passed; open: frozen; not
applicable: antenna, rebuilt, levels, faults, record.**

.. code-block:: text

   OPEN  frozen       7 of 8 items passed
           fail layer/M1: 508 changes: _000038_ (VIA12 new at 194.805 8.829), ... and 503 more [open: tool: ...]
   PASS  slack        36 of 36 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 847 s
   PASS  rtl          6 of 6 items passed, 1112 s
   PASS  gatesim      24 of 24 items passed, 2104 s
   PASS  drc          3 of 3 items passed, 2178 s
   PASS  mutants      2 of 2 items passed, 2327 s
   PASS  goals        7 of 7 items passed
   figures: bench_row_cycles=4112 bench_turnaround_cycles=29 synth_cells=47963 die_area_um2=49754
            core_area_um2=47794 cell_area_um2=8540.7 wire_length_um=5.3409e+05 power_mw=148.27
            setup_slack_ns=0.004566 hold_slack_ns=0.008209 timed_endpoints=56343

Setup +4.6 ps at SS, hold +8.2 ps at FF, power 148.3 mW, IR drop 1.09 %,
coverage 100 %, mutants 29 of 30 and 18 of 20 in control logic; cells_added,
cells_removed, cells_resized and cells_moved 0, nets_rerouted 705. The only
open item is the frozen check's M1 item, the tool row of signoff/pending
(each new VIA12 counted as an M1 change). Survivor 27 is discussed in
runs/signoff-5.rst; the control survivors 93 and 103 are the two that
tests/gating and tests/sram_access catch on A0, whose units B1 leaves
unchanged.

Own scripts of B1, ``make own-checks-b1``: 0 of 9 failed.

.. code-block:: text

   scan shift: PASS build/b1/flow/final.def: 16 chains of 660 to 661 flops (10562 in all, ...)
   xcheck: PASS build/b1/flow/final.def: 380 cycles, 13 outputs read 380 times, faults: 0, 3 s
   clock tree: PASS build/b1/flow/final.def: clk insertion at most 232.0 ps, clk_ctl insertion at most 211.0 ps, skew at most 61.5 ps
   slvt share: PASS build/b1/flow/final.def: 8060 SLVT of 57772 standard cells, 13.95% against at most 32%
   spares: PASS build/b1/flow/final.def: 1880 cells in 40 clusters, 228.6 um2, 2.68% ...; the farthest of 55892 logic cells 24.4 um from a cluster
   outline: PASS build/b1/flow/final.def: core 276.588 x 172.800 um, aspect 1.601; utilization 54.1% at placement, 55.0% final
   XOR EMPTY: 25 layers of nbu compared, 7 of them absent from both
   SPARE USE PASS: 22 spares used (amax 10, nonfinite 12), no cell added, removed or resized
   b1-equiv rtl: Verdict: EQUIVALENT (exit 0)
   b1-equiv layout: Verdict: EQUIVALENT (exit 0)

Hand-off views
--------------

make views and make b1-views built GDS, LEF, Liberty and SPEF for the slow
and fast corners (each corner in a session of its own, from the func SDC
without its set_driving_cell lines), the netlist and the SDC of both modes
for A0 and B1. Compared with each other: LEF and both SDC files are
identical; Liberty has the same 323 pins, with the ctl_* output arcs up to
16.2 ps later at the slow corner and 7.5 ps at the fast one in B1, dx_tvalid,
row_tready and dw_tvalid up to 4.5 ps, and every other pin within 0.1 ps.
