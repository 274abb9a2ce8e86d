d0-2: memory clock gates
========================

D0 with the memory clock gates alone: the B1 copy of A0's RTL with
eco/d0_macro_clock.patch (as committed in 5eed956), A0's constraints, die,
pins and macro places, and D0's own clock steps. Built with ``make d0
THREADS=6`` in build/d0 (synthesis to views in about 15 minutes), then
``signoff run signoff/nbu_d0.toml --only power,slack,electrical,clocks``
and ``scripts/power_table.py`` on that run.

Synthesis gave 48,091 cells with 217 clock gates (A0: 47,952 and 199). The
clock step hung each memory's gate on a tree net from which the memory was
clocked 5 to 29 ps ahead of its earliest launching register at the slow
corner and 2 to 20 ps at the fast one, with no delay buffer. Placement and
routing then passed with no overflow. The four timing groups passed.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - A0 (d0-1)
     - D0, memory gates
   * - memory power of the requirements
     - 80.00
     - 80.00
   * - memory clock pins
     - 48.42
     - 4.70
   * - memory inputs and outputs
     - 0.57
     - 0.18
   * - memory leakage
     - 2.32
     - 2.32
   * - lanes
     - 7.64
     - 7.58
   * - clock tree
     - 3.13
     - 2.97
   * - accumulator
     - 2.65
     - 2.59
   * - rest of the logic
     - 3.53
     - 3.50
   * - total
     - 148.26
     - 103.84

The memories see 0.115 edges a ns (gamma banks), 0.106 (row buffer and
accumulator banks) and 0.009 (history), against 1.000 in A0: about 1.75
memories are clocked in an average cycle.

.. list-table::
   :header-rows: 1

   * - Timing (sign-off)
     - A0 (signoff-8)
     - D0, memory gates
   * - setup, SS
     - +24.4 ps
     - +27.1 ps, lane scaled_gradient[8] to u_difference
   * - hold, FF
     - +8.2 ps
     - +9.5 ps, a row-buffer address register to a gamma read-data
       register's scan input
   * - clock slew, TT
     - 
     - 48.0 ps (at most 60)

The memories' inputs and outputs are the part of the memories' internal and
switching power that the clock pins leave. With the memories gated, the
input pins priced alone at 0.013 pJ a transition come to more than that
part (0.43 against 0.18 mW), so the split into inputs and outputs is not
given for D0.

Not run here: the other checks of sign-off, and the own scripts.
