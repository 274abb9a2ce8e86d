c0-2: the loop's select, the output streams and the scan ports
===============================================================

Three changes from the causes read in c0-1, in one run:

* eco/c0_row_reduce.patch: the partial adders' operand selects are decoded
  a cycle early from the next state of the marks and held one-hot in
  registers, so the decode leaves the partial loop.
* eco/c0_stream_out.patch: dx_tready and dw_tready reach only the hold
  multiplexers of the output register and of a new one-entry skid register,
  on flops whose clock gates do not wait for the ready.
* constraints/c0_flow.sdc: C0's layout constraints add the func budget of
  the scan ports to A0's. In a trial build with the first change alone, the
  sign-off command failed output_setup/func/SS by 143 ps on
  u_grad_acc.drain_word_q[7] to scan_out[10], since the flow's constraints
  held the scan ports to the shift budget only and the chain end lay far
  from its pin.

Run as ``make c0-final c0-timing C0=build/c0-try`` at commit 9747ada, then
``signoff run signoff/nbu_c0.toml -D c0=build/c0-try --only
slack,electrical,clocks``. ``make c0`` in build/c0 gave the same final DEF
(same MD5).

.. list-table::
   :header-rows: 1

   * - Figure
     - c0-1
     - c0-2
   * - synthesized cells
     - 49,071
     - 49,700
   * - placed WNS / TNS, ideal clocks (ps)
     - -58.6 / -6,045
     - -10.3 / -55.2
   * - placed endpoints below zero
     - 382
     - 10
   * - partial loop 0 at placement, stage 1 + stage 2 (ps)
     - -58.6 + 2.2 = -56.4
     - +1.0 + 22.2 = +23.2
   * - partial loop 1 at placement (ps)
     - -49.3 - 7.6 = -56.9
     - +0.2 + 34.9 = +35.1
   * - sign-off setup, SS (ps)
     - +3.8 (dw_tready into a clock-gate enable)
     - +17.6 (u_seq.step_x[4] to the lane center adder)
   * - sign-off, worst loop path (ps)
     - +13.6
     - +18.2
   * - sign-off hold, FF (ps)
     - +8.9
     - +8.1
   * - clock arrival clk / clk_ctl, SS (ps)
     - 240.7 / 234.5
     - 228.4 / 207.5
   * - clock skew (ps)
     - 39.9
     - 60.5
   * - SLVT share of cells
     - 26.1%
     - 22.4%

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed, 328 s
   PASS  clocks       16 of 16 items passed, 966 s
   figures: period_ns=0.83333 setup_slack_ns=0.017555 hold_slack_ns=0.008057

The dw_tready paths are no longer among the ten worst of the sign-off
report, all of which read +17.6 ps or more; their own slack was not
extracted. At placement with ideal clocks dw_tready now meets the hold
multiplexers of dw_tdata by +13.7 ps, where it met the clock-gate enable by
+48.5 ps, because a gate's early clock shows only after the tree is built.

The own clock-tree script on this database read the mean register
insertion 14.8 ps (clk) and -0.2 ps (clk_ctl) from A0's at SS, and 12.6 and
0.7 ps at FF. The tree of c0-1 was about 13 ps later on clk and 28 ps on
clk_ctl, whose root delay follows clk's mean latency. The loop of c0-1 was
then the worst path at the tree, and the tree builder may have spent
insertion on it. That was not examined further.

The sign-off bench, the memory access test, the clock-gate test and the
lockstep tests of both changes passed on the C0 copy. Equivalence, DRC, LVS
and the other groups were left to the whole sign-off run.
