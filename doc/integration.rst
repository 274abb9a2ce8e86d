Bukhara-NBU integration notes
=============================

Bukhara-NBU is delivered as one hardened block, ``nbu``, placed once in each
of the 32 vector clusters. This document lists what the chip top must provide
and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Requirement at the block boundary
   * - ``clk``
     - 1.0 ns
     - cluster clock
   * - ``clk_ctl``
     - 2.0 ns
     - clk divided by two at the chip top; every rising edge of clk_ctl
       coincides with a rising edge of clk at the block's pins

The block contains no synchronizer between the two clocks. Paths between
them are timed with one core period, so the chip top must deliver both
clocks with their edges aligned at the block's pins, within the skew that
its own clock plan allows for a synchronous pair. The block's internal
insertion delay is at most 350 ps on clk and 420 ps on clk_ctl, to balance
with the neighbouring clusters. In scan shift the chip top bypasses its
divider and both clocks run at 10 ns in phase.

Resets
------

``rst_n`` and ``ctl_rst_n`` are synchronous and active low, each registered
at its port on its own clock. They may be asserted together or alone; the
interface specification (Resets) gives the effect of each alone. After rst_n
is released the block sweeps its amax history for 256 cycles before it takes
a row beat. The gamma store is not cleared, so a gamma load must follow a
power-up reset before the first row.

Port timing
-----------

Budgets are the share of the period that the outside takes, counted from the
mean clock arrival at the block's port registers. Every port is registered
inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``row_*``, ``rst_n``
     - clk
     - 400 ps
     - 400 ps
   * - ``dx_*``
     - clk
     - 450 ps
     - 450 ps
   * - ``dw_*``
     - clk
     - 550 ps
     - 550 ps
   * - ``ctl_*``
     - clk_ctl
     - 900 ps
     - 900 ps
   * - ``scan_*``
     - shift clocks
     - 3.0 ns
     - 3.0 ns

Every port is characterized with a BUFx4_ASAP7_75t_R driver and a 10 fF load.
Signals use M2 to M7 inside the block. M8 and M9 are left to the chip top's
power grid.

Tile boundaries
---------------

With dw_tready held high the block keeps one 4,096-element row per
4,096 + 64 cycles across tile boundaries, because the drain of a tile runs
during the last row's pass two and the next tile's first row. When dw_tready
is low the drain stops and, once the next tile's first row reaches a column
that has not been drained, row_tready falls too. A gamma load sent right
after a tile's last row is taken during that row's pass two.

Power
-----

The block's supply is fed from the chip top's M8 and M9 straps. The static
IR analysis of the block assumes feed points on M9 at the bump sites given in
the run record of the IR analysis (runs/), and the 3% limit covers the drop
from those points to every cell. The chip top must place its bumps or straps
so that these points are fed, and must budget its own drop separately, since
the drops of the two levels add.
