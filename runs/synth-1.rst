synth-1: first synthesis and the choice of LANES
================================================

Flat synthesis of the full RTL at LANES = 2, at the slow corner with RVT,
LVT and SLVT cells, registers kept and the clock gates instantiated
(``make synth``). A second build that keeps the unit borders gives the count
by unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - two lanes
     - 19,810
   * - row reductions
     - 7,443
   * - gradient accumulator
     - 9,816
   * - quantizer and scaling unit
     - 3,916
   * - ingress, sequencer, buffers, outputs
     - 7,139
   * - control registers
     - 633
   * - top
     - 745
   * - total
     - 48,502

The flat netlist has 48,312 cells (27,874 logic, 9,827 buffers, 10,411 flops,
199 clock gates) and 18 macros, with 6,542 um2 of standard cells. With the
1,880 spare cells that placement adds, the count is 50,192, the nearest of
LANES = 1, 2 and 4 to the planned 50,000 (LANES = 1 halves the lanes and
misses the throughput, and LANES = 4 adds about 20,000 cells). LANES = 2
stands.

The row reductions are over the plan's 4,500 because their loop adders also
combine the partials and a shared multiplier forms both coefficients. The
synthesis timing estimate (-175 ps, on the partial-sum adders) uses the
tool's own wire estimate and is not a layout figure; placement met the clock
(place-1).
