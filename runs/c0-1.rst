c0-1: first synthesis and placement at 833 ps
=============================================

C0 with the B1 function and no timing change of its own: the patched copy of
A0's RTL, A0's constraints with clk at 833.33 ps, A0's die, macro places and
pins, and A0's layout settings. Run as ``make c0-final c0-timing`` at commit
3a4e4c0 with the RTL change of c0-2 not yet applied, then the sign-off
command's timing groups on the routed result
(``signoff run signoff/nbu_c0.toml --only slack,electrical,clocks``).

Synthesis gave 49,071 cells (50,573 in the count by unit) and an estimated
WNS of -317 ps. It reported the clock as out of reach and aimed at the paths
in reach, so the estimate is the synthesizer's worst, not a closure figure.

Placement, OpenSTA on the placed DEF, mode func, slow corner, ideal clocks:
setup WNS -58.6 ps, TNS -6,045 ps, 382 endpoints below zero, hold +21.8 ps.
SLVT was 21.8% of the cells after the placement's repair. The worst
endpoints by register group:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Unit
     - Worst (ps)
   * - row-sum partial adders, first stage (sum_q)
     - u_row_reduce
     - -58.6, -49.3
   * - coefficient multiplier, first stage
     - u_row_reduce
     - -48.6
   * - lane normalize adder, second stage
     - g_lane[0]
     - -45.0
   * - lane-sum adder, first stage
     - u_row_reduce
     - -43.0
   * - lane multiplier x, first stage
     - g_lane[1]
     - -36.4
   * - accumulator dgamma and dbeta adders, first stage
     - u_grad_acc
     - -32.4, -29.6
   * - lane difference, offset and center adders, product g
     - g_lane
     - -30.3 to -23.1

The row-sum loop was read first, as it can gain no stage. Each partial is
the adder's own output, so its two cycles are the adder's two stages:

.. list-table::
   :header-rows: 1

   * - Partial
     - Stage 1 (ps)
     - Stage 2 (ps)
     - Loop (ps)
   * - 0 (g)
     - -58.6
     - +2.2
     - -56.4
   * - 1 (gx)
     - -49.3
     - -7.6
     - -56.9

The worst path starts at add_parity[1], a register of the adder's side
pipeline. The operand select (the bypass of a partial just written, the
fresh start with -0 and the combine) is decoded from such registers inside
the loop and drives 64 operand bits before the adder's magnitude compare.
That decode is not part of the addition, and c0-2 moves it a cycle earlier
and out of the loop.

The same run continued to GDS. The flow's final report read setup +5.6 ps at
SS on partial 1's first stage and hold +9.2 ps at FF. The sign-off command
passed slack, electrical and clocks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 326 s
   PASS  slack        36 of 36 items passed, 328 s
   PASS  clocks       16 of 16 items passed, 1024 s
   figures: period_ns=0.83333 setup_slack_ns=0.00384 hold_slack_ns=0.008874

Its worst setup path was not the loop but dw_tready into the enable of the
clock gate u_dw_out.u_out_data_gate (+3.8 ps): 51 ps of logic, against a
gate clocked about 120 ps ahead of the registers' mean arrival and a setup of
68 ps. The loop read +13.6 ps, partial 1 again. The clock arrival was
240.7 ps (clk) and 234.5 ps (clk_ctl) at SS, 29.1 and 28.0 ps after A0's.
The own clock-tree script read the register means 28.1 ps (clk) and 27.4 ps
(clk_ctl) after A0's at SS, within 30 ps. SLVT was 26.1% of the cells.

Not run: the bench, equivalence, DRC, LVS and the other sign-off groups.
