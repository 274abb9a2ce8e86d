signoff-3: sign-off of A0 and B1 from a clean checkout
======================================================

What was run
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
29646b8, with build/ a link to an empty folder. It built A0 from synthesis
to GDS and its views, then B1 from the routed A0 (patched RTL copy and its
synthesis, the metal-only change, final report, GDS, views, XOR, spare
count), and ran ``signoff run`` (signoff 1.6d) and the own scripts for
nbu and then for nbu_b1. runs/signoff.csv is the one this run wrote. The
A0 part took about 70 minutes, on a machine that also ran other jobs.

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

The B1 part built B1 from the first form of the change and ran the sign-off
command on it. It failed three checks before it was stopped:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed
     fail layer/M1: 628 changes: _000038_ (VIA12 new at 194.805 8.829), ...
   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 32 pins over; worst _082148_/A1 0.3253 ns (at most 0.32)
   FAIL  equiv        5 of 6 items passed
     fail registers: 31 of 10481 registers' next states differ from the synthesised netlist:
          u_quant.lane_max_q[0], u_quant.lane_max_q[10], ...
   FAIL  rtl          5 of 6 items passed (the same 31 registers against the RTL)
   PASS  bench, coverage, lvs, routing, macros, slack, clocks, sdc, constrained, exceptions, ...

The equiv failure was real: repair had copied the compare's last gate
behind the kept net high_wins, and the copy drove the other arm of the lane
maximum's selects through an inverter, so the change qualified one arm only
(design review P8). The slew came from one spare INVx1 on 32 selects (P7).
Both were corrected in commit b7e80f3 (runs/eco-1.rst).

signoff-4: B1 of commit b7e80f3
-------------------------------

``signoff run signoff/nbu_b1.toml -j 8 --record`` in the working build, whose
A0 was built from the same committed A0 inputs. It was stopped after these
results, once setup was seen to miss, to try the next change:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, parasitics,
         electrical, crossings, corners, lvs, equiv
   FAIL  slack        35 of 36 items passed
     fail setup/func/SS: -0.045549 ns (at least 0), g_lane[0].u_lane.u_difference.y[0]$_DFF_P_/QN
          to u_quant.lane_max_q[2]$_DFF_P_/D; 31 of 22633 endpoints miss, by 1.285 ns in all
   FAIL  frozen       7 of 8 items passed
     fail layer/M1: 461 changes: _000038_ (VIA12 new at 194.805 8.829), ...

Hold met at every corner (+8.2 ps at FF), shift setup +4.72 ns. The worst
path ends in the new select logic:

.. code-block:: text

   0.8246 v _082144_/Y (MAJx3_ASAP7_75t_SL)          compare, kept net high_wins
   0.8807 ^ spare_25_aoi21x1_3/Y (AOI21x1_ASAP7_75t_R)
   1.0056 v spare_25_invx1_2/Y (INVx1_ASAP7_75t_R)   16 selects and the inverter below
   1.1009 ^ remap5768/Y (INVx2_ASAP7_75t_SL)          the other arm, 31 selects
   1.1922 v u_quant.lane_max_q[2]$_DFF_P_/D          slack -45.5 ps

A third spare inverter that drives the repair inverter alone would take
about 100 ps off this path. That change left 8 routing violations after
three further passes and is not committed. B1 is not signed off; the miss
stands in signoff/pending. No whole run of nbu_b1 and no clean-checkout
``make signoff`` of both steppings has passed yet.

Own scripts on the B1 layout of commit b7e80f3 (``make own-checks-b1``):

.. code-block:: text

   scan shift: PASS build/b1/flow/final.def: 16 chains of 660 to 661 flops (10562 in all, ...)
   xcheck: PASS build/b1/flow/final.def: 380 cycles, 13 outputs read 380 times, faults: 0, 3 s
   clock tree: PASS build/b1/flow/final.def: clk insertion at most 232.0 ps, clk_ctl insertion at most 211.0 ps, skew at most 61.5 ps
   slvt share: PASS build/b1/flow/final.def: 8060 SLVT of 57772 standard cells, 13.95% against at most 32%
   spares: PASS build/b1/flow/final.def: 1880 cells in 40 clusters, 228.6 um2, 2.68% ...
   outline: PASS build/b1/flow/final.def: core 276.588 x 172.800 um, aspect 1.601; utilization 54.1% at placement, 55.0% final
   XOR EMPTY: 25 layers of nbu compared, 7 of them absent from both
   SPARE USE PASS: 21 spares used (amax 9, nonfinite 12), no cell added, removed or resized
   own checks of B1: 0 of 8 failed

