signoff-8: sign-off of A0, B1 and C0 from a clean checkout, release 1.2
=======================================================================

What was run
------------

A fresh clone of commit 1be1454 with build/ a link to an empty folder, and
``make final views b1 c0 THREADS=6`` in it (30 minutes, status 0). The clone
was then brought to commit 5e617a6, which changes the sign-off target, the
own-check make file and the four-state check's output folder but no input
of a build stamp, and ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran
in it: the three levels side by side, each ``signoff run`` (signoff 1.6d,
``-j 5``) and then its own scripts. runs/signoff.csv is the one this run
wrote, with rows for all three levels.

A0 and B1 against release 1.1. The final DEFs of the clone have the MD5
sums of the clean build of release 1.1 (run signoff-7, commit 9dcb5f0):
395df5e7... for A0 and e59921e8... for B1. The GDS files differ in their
bytes, as every GDS merge does by its time stamps, and scripts/gds_xor.py
found no mask changed between the release 1.1 GDS and the clone's, for A0
and for B1. C0's final DEF has the MD5 of the working build.

A0 (nbu)
--------

**SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record.** Setup +24.4 ps at SS, hold +8.2 ps at FF, clock
arrival 211.6 ps (clk) and 206.5 ps (clk_ctl) at SS, power 148.3 mW, IR
drop 1.09 %, mutants 30 of 30 and 18 of 20 in control logic: the figures of
signoff-7.

B1 (nbu_b1)
-----------

**SIGNOFF OPEN nbu_b1: 28 passed; open: frozen.** The frozen check's M1
item was tried again, as its pending row asks, with the same result:

.. code-block:: text

   OPEN  frozen       7 of 8 items passed, 418 s
           fail layer/M1: 49 changes: _000038_ (VIA12 new at 194.805 8.829), ...

Setup +14.6 ps at SS, hold +8.2 ps at FF, as in signoff-7.

C0 (nbu_c0)
-----------

**SIGNOFF PASS nbu_c0: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record.**

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2119 s
   PASS  clocks       16 of 16 items passed, 3172 s
   PASS  gatesim      24 of 24 items passed, 3724 s
   PASS  ir           2 of 2 items passed, 3763 s
   PASS  drc          3 of 3 items passed, 4590 s
   PASS  mutants      2 of 2 items passed, 4776 s
   figures: setup_slack_ns=0.017555 hold_slack_ns=0.008057 power_mw=178.96
            synth_cells=49700 die_area_um2=49754 cell_area_um2=8992.1

Setup +17.6 ps at SS with clk at 833.33 ps, hold +8.1 ps at FF, shift
setup +4.47 ns, clock arrival 228.4 ps (clk) and 207.5 ps (clk_ctl) at SS,
skew 60.5 ps, slew 49.3 ps, IR drop 1.30 %, power 179.0 mW with 157.2 mW in
the SRAMs, coverage 100 % of lines and branches, row_cycles 4,112 and
turnaround_cycles 29. Mutants 29 of 30 and 19 of 20 in control logic.
Survivor 24 (the dw output gate without its reset term) is caught by
tests/c0_stream_out since the commit after this run; survivor 92 of the
control draw is the lane clock-gate enable stuck at 1 that A0 and B1 leave
too, which tests/gating catches. The deck of the drc check ran on 105 of the
die's 522 windows, and no other seed was run for C0.

Own scripts
-----------

``make signoff`` took 117 minutes and ended with status 0:

.. code-block:: text

   SIGNOFF PASS nbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 of 9 failed
   SIGNOFF OPEN nbu_b1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   own checks of B1: 0 of 13 failed
   SIGNOFF PASS nbu_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks of C0: 0 of 13 failed

C0's own scripts, besides the nine of A0 on its copy and layout:

.. code-block:: text

   clock tree: PASS build/c0/flow/final.def: clk insertion at most 256.1 ps, clk_ctl insertion at most
     211.8 ps, skew at most 73.1 ps, mean insertion at most 14.8 ps from the reference's, ...
   scan shift: PASS build/c0/flow/final.def: 16 chains of 667 to 668 flops (10677 in all, ...)
   slvt share: PASS build/c0/flow/final.def: 13807 SLVT of 61754 standard cells, 22.36% against at most 32%
   spares: PASS build/c0/flow/final.def: 1920 cells in 40 clusters, 234.4 um2, 2.61% ...; the farthest of
     59834 logic cells 24.4 um from a cluster (at most 25); 160 of 160 spare flops clocked
   ROUTER DRC: 0 violations over the whole die of build/c0/flow/6_final.odb
   PIN DIE CHECK: PASS die, 323 pins, 18 macros as in the base
   ADDER: PASS 4217 cases
   ROW REDUCE LOCKSTEP: PASS 3000 rows, 54115 cycles, 2937 coefficients equal (1850 finite)
   STREAM OUT LOCKSTEP: PASS 302111 cycles, 99 resets, dw 89488 beats, dx 57146 beats (LANES = 2), ...

The stream lockstep test of this run is the one of 5e617a6. Its later form,
which also compares the output registers in reset, passed on the same C0
copy outside the run.

Not run here: further seeds of the drc check for C0, and the chip top's
timing at 1.2 GHz, which is the integration's.
