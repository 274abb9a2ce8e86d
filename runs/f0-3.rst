f0-3: F0 with clk_ctl balanced to within 20 ps of clk
=====================================================

The clean build's F0 (run signoff-11) failed the own clock-tree script:
its clk_ctl mean came out 31.3 ps over E0's at SS, because its clk tree
came out 15 ps later than E0's and the clock step balances clk_ctl to
within 10 ps of clk. F0's route settings now balance clk_ctl to within 20
ps (NBU_CLOCK_BALANCE = 20 in flow/f0_route.mk, commit c4cbfe1), which
keeps both clocks within 30 ps of E0's means and the two within 20 ps of
each other where they cross. Built from scratch in the working build (an
empty build/f0/flow) with ``make f0 THREADS=6`` (5 minutes), then ``signoff
run signoff/nbu_f0.toml -j 6`` (run so-f0-4) and ``make own-checks-f0``.
Everything through detailed placement has the DEFs of the clean build's
F0 (placed DEF 4c30c466...); final DEF 17ef8ad8...

Placement and global route
--------------------------

The first placement reads 66.7% (outline check). Density by region of the
band, placed and routed (scripts/region_density.py): 0.61 and 0.63 from
x = 2.16 to 100 um, 0.60 and 0.64 from 100 to 177 um, 0.36 and 0.39 under
the history pair, 0.57 and 0.62 from 204 to 281.2 um; the band 0.59 and
0.63.

Placed timing (make f0-timing, OpenSTA, slow corner, ideal clocks): setup
-103.7 ps on 22 endpoints, hold +21.1 ps. The paths read first:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - a bank's macro to the read register (g_bank[1] to waiting_q[119])
     - +94.1
   * - bank 3's read flag through its 256 AND gates to the read register
       (operand_q[127]), the worst path of the block
     - -103.7
   * - the operand register to the adders
     - +6.2
   * - the replace select to the adders
     - +2.4
   * - the adders to the banks' write registers
     - +539.1

On this placement bank 3's read flag, at the east end of the row, drives
AND gates placed beside the read register west of the history pair, about
90 um away, on unrepaired wires; repair after the clock tree took the
block to +13.9 ps by the router's timer, and the sign-off slack passed.

Global route: 13 gcell edges over the adjusted capacity by one track, with
free tracks on every one (0 edges short of tracks); tightest area 98% of
what detailed routing can fill at (221.2, 119.7) to (223.4, 122.0) um, the
west edge of the mouth of banks 2 and 3. Detailed routing ended with 0
violations. No congestion picture was drawn in the run; the map below was
drawn afterwards from the same clock-tree layout.

Congestion map
--------------

Drawn after the run with ``make f0-congestion`` (scripts/congestion_map.tcl)
on this run's build/f0/flow/4_1_cts.def (MD5 84f2a118...). The router of
the flow writes no heat map, so OpenROAD's global router stands in: it
routes the same clock-tree layout with the flow's layers (M2 to M7, clocks
M4 to M7) and adjustment (0.25), then draws its heat map and the usage of
the two accumulator channels and of the 10 um under their mouths. Its
result is not the flow's: it reports no overflow where the flow's router
reports 13 edges on M6, and it puts more of the wiring on M2 and M3 (31.0
and 39.9% used against 13.5 and 27.0%) and less on M6 (16.7 against
31.8%). The map therefore shows where the wires gather, not the flow's own
overflow.

.. code-block:: text

   region                                cells     mean      max   >=100%  box_um
   channel 1                              6174     60.5    100.0        4  133.20 52.92 157.25 136.92
   mouth 1                                 756     77.9    100.0        1  133.20 42.92 157.25 52.92
   channel 2                              6174     61.3    100.0        2  223.87 52.92 247.91 136.92
   mouth 2                                 756     77.4     97.1        0  223.87 42.92 247.91 52.92

.. image:: ../doc/images/f0_congestion.png
   :alt: Routing congestion heat map of F0 at global route: memories fully used by their obstructions, the two accumulator channels at about 60 percent, warmer patches under each channel mouth and under the history pair

Usage is in % of each heat-map cell's tracks (cells of about 0.57 um).
Each mouth runs at about 78% on average with one cell full, hotter than
its channel (about 61%). The hottest cells under the memory row lie
between the two history memories and along their edges (x = 180 to 210 um,
y = 10 to 50 um), where the flow's router also put its over-capacity edges
(x = 193 to 202 um, y = 22 to 44 um). Neither mouth is full across its
width.

Clock tree
----------

The clock step put three buffers ahead of the clk_ctl tree (mean 224.2 ps
against 240.2 ps on clk, placement estimates). Own clock-tree script on
the routed F0, with E0's means as the reference:

.. code-block:: text

   clock tree: PASS build/f0/flow/final.def: clk insertion at most 269.0 ps, clk_ctl insertion at most 218.4 ps,
     skew at most 78.9 ps, memory lead at least 0.6 ps at u_grad_acc.g_bank[2].u_bank.u_macro (slow),
     mean insertion at most 14.7 ps from the reference's, ...

Means: clk 232.6 ps at SS and 145.9 at FF, clk_ctl 216.3 and 128.3 (E0:
217.9, 132.5, 201.6, 121.1; F0 - E0: +14.7, +13.4, +14.7, +7.2). The skew
over all sinks (78.9 ps against 80) and the lead of banks 2 and 3 over
their address registers (0.6 and 0.7 ps at SS, 2.7 and 2.2 ps at FF) pass
with little margin: the latest sinks are the accumulator's shared read
register (waiting_q, 269.0 ps), two 128-flop gated groups between the
banks, and the earliest the row buffer's memories (190.1 ps).

Signed off
----------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 341 s
   PASS  mutants      2 of 2 items passed, 1892 s
   SIGNOFF FAIL nbu_f0 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check fails until a release run writes F0's row. Setup +25.2
ps at SS (lane 1 to the row reduction's lane sum), hold +5.4 ps at FF
(ctl_araddr[7] to u_ctl_regs), shift setup +4.67 ns, slew 49.5 ps, IR drop
0.68 %, power 100.86 mW, utilization 66.7 % placed and 68.1 % routed, SLVT
14.81 %, spares 2.64 % with the farthest logic cell 21.6 um from a cluster,
coverage and mutants as in f0-2 (survivor 93, killed by tests/gating).

Power by part (scripts/power_table.py on so-f0-4): memory power for IR
80.00 mW, memory clock pins 3.56, memory inputs, outputs and leakage 1.95,
lanes 7.00, clock tree 2.70, accumulator 2.19, rest of the logic 3.46;
100.86 mW in all against E0's 102.87.

Own scripts (make own-checks-f0): 14 of 14 passed, among them the pins and
die against E0 (323 pins), the outline (66.7 % placed, 68.1 % final), the
clock tree above, the scan shift (16 chains of 591 to 592 flops), the
router's whole-die check (0 violations), the accumulator test and the
memory clock count (14 memories clocked in exactly their enabled cycles
over the 29,016 cycles of the workload).

No violation remained, so F0 has no ECO stage.

DRC windows: seeds 2 and 3 of the drc check alone (``--only drc --seed N
-j 3``, each with its own --out) ran on this GDS and passed with no
marker; scripts/drc_windows.py over so-f0-4 and the two seeds:

.. code-block:: text

   build/so-f0-4: 87 clips, 87 windows, 87 not drawn by the runs before
   build/drc-f0-s2: 87 clips, 87 windows, 45 not drawn by the runs before
   build/drc-f0-s3: 87 clips, 87 windows, 30 not drawn by the runs before
   DRC WINDOWS: 162 of the die's 435 windows (29 x 15, 9.770 x 9.360 um) drawn by 3 runs

The other 273 windows were not run through the deck.
