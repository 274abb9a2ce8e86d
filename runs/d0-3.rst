d0-3: logic gates in the lanes and the accumulator
==================================================

The levers that d0-1 shows in the logic, added as eco/d0_logic_gating.patch
on top of d0-2:

- In each lane, the stages past stage 6 (t3, the delayed t1, dx and their
  tags) are clocked only while a pass-two step enters one of them, and
  stages 5 and 6 of the df and g outputs only while a pass-one step does.
  The lane's own gate is open in 85% of the cycles, and half of its steps
  are of the other pass.
- The accumulator's four dgamma and dbeta adders, on the free-running clock,
  are clocked only while a group enters one of their two stages.

The first version of the patch split the lanes' tag, df and g pipeline
arrays over two clocks. Synthesis for the mutant check then made each of
them a memory, which the check's prover cannot model, so no survivor was
tried for equivalence and the check failed at 83% (25 of 30). Each array is
now written from one process (commit ecb6be1); the bench, coverage and
mutants then passed (100% and 95%, the one survivor being the lane gate's
enable stuck at 1, which tests/gating catches). A layout of the first
version (build/d0-2) gave 102.40 mW, setup +36.5 ps and hold +6.5 ps.

The figures below are those of the committed patch, built with ``make d0
THREADS=6`` at ecb6be1 in build/d0, then ``signoff run
signoff/nbu_d0.toml --only power,slack,electrical,clocks`` and
``scripts/power_table.py``.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - A0 (d0-1)
     - d0-2
     - d0-3
   * - memories (fixed, clock pins, pins, leakage)
     - 131.31
     - 87.19
     - 87.19
   * - lanes
     - 7.64
     - 7.58
     - 6.76
   * - clock tree
     - 3.13
     - 2.97
     - 2.81
   * - accumulator
     - 2.65
     - 2.59
     - 2.27
   * - rest of the logic
     - 3.53
     - 3.50
     - 3.35
   * - total
     - 148.26
     - 103.84
     - 102.38

The logic fell from 16.65 to 15.18 mW: registers from 6.19 to 5.51 mW, and
combinational cells and buffers from 10.32 to 9.53 mW, among them the clock
tree's leaves that no longer drive the gated registers.

.. list-table::
   :header-rows: 1

   * - Sign-off timing
     - d0-2
     - d0-3
   * - setup, SS
     - +27.1 ps
     - +25.4 ps, accumulator read word to a dgamma adder
   * - hold, FF
     - +9.5 ps
     - +3.7 ps, scan_in[6] to a lane register's scan input (func mode)
   * - clock slew, TT
     - 48.0 ps
     - 44.7 ps

Synthesis gave 48,077 cells with 222 clock gates. The routed block has
57,715 standard cells, 9.25% of them SLVT, and 1,880 spares (2.68% of the
cell area, every logic cell within 24.5 um of a cluster). In the flow's
extracted report the mean insertion of clk is 210.2 ps at SS and 133.1 ps
at FF (A0 211.1 and 131.4), and of clk_ctl 199.7 and 121.5 ps (A0 208.6
and 126.1).

The hold figure of the three D0 layouts was +9.5, +6.5 and +3.7 ps at FF
against a repair margin of 10 ps, each on a different path; it is met, and
no margin was added.

Threshold-voltage recovery was not run: the logic's leakage at the typical
corner is 0.11 mW (d0-1), so it could gain at most that much.
