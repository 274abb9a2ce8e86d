signoff-3: sign-off of A0 and B1 from a clean checkout
======================================================

What was run
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
{COMMIT}, with build/ a link to an empty folder. It built A0 from synthesis
to GDS and its views, then B1 from the routed A0 (patched RTL copy and its
synthesis, the metal-only change, final report, GDS, views, XOR, spare
count), and ran ``signoff run`` (signoff 1.6d) and the own scripts for
nbu and then for nbu_b1. runs/signoff.csv is the one this run wrote. The
run took {DURATION} on a machine that also ran other jobs.

A0 (nbu)
--------

**SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record.**

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_row_cycles=4112 bench_turnaround_cycles=29 synth_cells=47952 die_area_um2=49754
            core_area_um2=47794 cell_area_um2=8540.7 power_mw=148.26 setup_slack_ns=0.024372
            hold_slack_ns=0.008209 timed_endpoints=56341

Setup is +24.4 ps at SS and hold +8.2 ps at FF (func and shift), clock
insertion 211.6 ps (clk) and 206.5 ps (clk_ctl) at SS, skew 35.7 ps, clock
slew 45.8 ps, IR drop 1.09 %, power 148.3 mW with 131.3 mW in the SRAMs,
coverage 100 % of lines and branches, mutants 100 % and 90 % in control
logic. Against signoff-1 setup fell from +46.7 ps, since the RTL changes
for B1 and the new chain ends gave another placement.

Own scripts, ``make own-checks``: 0 of 7 failed.

.. code-block:: text

   gating: PASS workload: 199 gates, 194 closed on all 166 quiet edges after the last beat, ...
   scan shift: PASS build/flow/final.def: 16 chains of 660 to 661 flops (10562 in all, ...)
   xcheck: PASS build/flow/final.def: 380 cycles, 13 outputs read 380 times, faults: 0, 2 s
   clock tree: PASS build/flow/final.def: clk insertion at most 232.0 ps, clk_ctl insertion at most 211.0 ps, skew at most 61.5 ps
   slvt share: PASS build/flow/final.def: 8060 SLVT of 57772 standard cells, 13.95% against at most 32%
   spares: PASS build/flow/final.def: 1880 cells in 40 clusters, 228.6 um2, 2.68% of 8540.7 um2 ...; the farthest of 55892 logic cells 24.4 um from a cluster
   outline: PASS build/flow/final.def: core 276.588 x 172.800 um, aspect 1.601; utilization 54.1% at placement, 55.0% final

B1 (nbu_b1)
-----------

{B1_SECTION}
