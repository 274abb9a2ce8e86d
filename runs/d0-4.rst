d0-4: memory lead after routing
===============================

The own clock-tree script, given the memories' lead over their launching
registers (``--macro-lead 0``, added for D0), failed on the d0-3 layout:

.. code-block:: text

   fast  u_scale.g_history[0].u_bank.u_macro  clock pin  136.4 ps, earliest of  42 launchers  133.3 ps, lead  -3.1 ps
   fast  u_scale.g_history[1].u_bank.u_macro  clock pin  136.0 ps, earliest of  42 launchers  133.3 ps, lead  -2.6 ps

D0's clock step had hung each gate where the memory led by at least 10 ps
on placement estimates, as A0's does for its buffers. The routed wires of
the gate and its buffer took up to 13 ps of that at the fast corner. The
sign-off hold check passed (the memories' 50 ps of hold is in their view),
but the rule that a memory is clocked no later than its launching registers
did not hold.

A first retry asked a lead of 20 ps with A0's window of 10 ps: every lead
was then at least 16.6 ps, but the leads reached 48 ps at the slow corner
and the skew over all sinks 83.9 ps, over the 80 ps limit. The second asked
15 ps with a window of 5 ps (flow/d0_route.mk), built with ``make d0
THREADS=10`` at the commit that records this run, then the sign-off
command's timing and power groups and the own clock-tree script with A0's
means.

.. list-table::
   :header-rows: 1

   * - Figure
     - d0-3 (lead 10, window 10)
     - lead 20, window 10
     - d0-4 (lead 15, window 5)
   * - least memory lead, routed (own script)
     - -3.1 ps (history, FF)
     - +16.6 ps
     - +10.6 ps (accumulator bank 5, FF)
   * - skew over all clk sinks, SS (own script)
     - 48.2 ps
     - 83.9 ps
     - 67.5 ps
   * - mean register insertion against A0's, clk and clk_ctl, SS
     - 
     - +8.0, -9.8 ps
     - +3.4, -9.7 ps
   * - setup, SS (sign-off)
     - +25.4 ps
     - not run
     - +27.3 ps, lane g output to the lane-sum adder
   * - hold, FF (sign-off)
     - +3.7 ps
     - not run
     - +9.0 ps, ctl_araddr[10] to its port register
   * - clock slew, TT (sign-off)
     - 44.7 ps
     - not run
     - 40.7 ps
   * - power (sign-off)
     - 102.38 mW
     - not run
     - 102.51 mW

Power by part in d0-4: memories 87.19 mW (clock pins 4.70), lanes 6.82,
clock tree 2.81, accumulator 2.30, rest of the logic 3.39. The routed block
has 57,491 standard cells, 12.20% of them SLVT, and 1,880 spares (2.67% of
the cell area, every logic cell within 24.4 um of a cluster). Four memories
took delay buffers ahead of their gates (three one, one three).

Not run here: the rest of sign-off, which the release run holds.
