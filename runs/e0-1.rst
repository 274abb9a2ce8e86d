e0-1: first E0 floorplan, placed, routed and signed off
=======================================================

The first floorplan of the area derivative E0, as the specification gives it
(section Area derivative E0): A0's north macro row, channels and
orientations in a core of 279.018 x 136.08 um (die 283.338 x 140.40 um,
39,781 um2), the history pair under the back of accumulator pairs 2 and 3,
placement density 0.70, no channel row open to cells, A0's pins scaled to
the new edges, spares on a 30 um grid, D0's netlist and D0's clock steps.
Built at commit 9fc429e in the working build with ``make e0-place``,
``make e0-timing``, ``make e0-grt`` and ``make e0-final THREADS=10``, then
``signoff run signoff/nbu_e0.toml -j 8`` and ``make own-checks-e0``. The
final DEF (MD5 6be9c470...) is the one that the clean build of release 1.4
reproduces (runs/signoff-10.rst).

Placement
---------

.. image:: ../doc/images/e0-1_placed.png
   :alt: E0 placed: the macro row in the north, the history pair under the
         back of accumulator pairs 2 and 3, the logic band in the south

The picture is drawn by scripts/layout_image.tcl from
build/e0/flow/3_5_place_dp.def. The first placement reads 68.2% (the
floorplan check, make e0-flow-checks), the planned figure. Cells per region
of the band (y = 2.16 to 50.92 um), against the rows under them, read from
the placed and the final DEF:

.. list-table::
   :header-rows: 1

   * - Region (x, um)
     - Rows (um2)
     - Planned density
     - Placed
     - Routed
   * - 2.16 to 172.2 (ingress, lanes, reductions, sequencer)
     - 8,291
     - 0.61
     - 0.63
     - 0.67
   * - 172.2 to 222.3
     - 2,444
     - 0.79 together with the two below
     - 0.62
     - 0.67
   * - 222.3 to 249.0, the strip under the history pair
     - 149
     - 
     - 0.75
     - 0.82
   * - 249.0 to 281.2
     - 1,567
     - 
     - 0.63
     - 0.66
   * - band
     - 12,450
     - 0.67
     - 0.63
     - 0.67

The band holds 7,873 um2 of the 8,326 um2 of cells at placement; the rest
are taps, spare clusters and memory-side registers in the channel rows
(scripts/band_map.py maps the flops by unit). As the region table foresaw,
the accumulator logic spread west: its flops lie from x = 125 to 253 um,
over the lanes (x = 18 to 164 um), and each region of the band reads 0.62
to 0.63 but the strip under the pair. The scaling unit and quantizer stand beside the history pair (x = 209
to 272 um), the dx output at the east pins, and the dw output at x = 170 to
203 um by the accumulator's read stage.

Placed timing, slow corner, sign-off constraints with the scan flops, clock
gates, derates and uncertainty, ideal clocks (make e0-timing, OpenSTA):
setup -41.4 ps on one endpoint, u_grad_acc.read_word_q[0][17], the next
+12.2 ps; hold +20.9 ps. The one miss is the accumulator's eight-bank read
multiplexer: its select (drain_bank_q) drives 68 loads through two buffers,
and its data come from banks up to 130 um apart along the row, over INVx1
repeaters of 106 to 114 ps each. D0 placed read +5.4 ps.

Clock tree and global route
---------------------------

The clock step hung each memory gate as in D0 (18 gates, every memory led
by its gate on placement estimates). Repair after the tree took setup from
-53.6 ps (router's timer, 34 endpoints) to +17.4 ps. Global route (make
e0-grt):

- overflow: 6 gcell edges over the adjusted capacity by one track each,
  every one with free tracks left (D0: 6 as well); five of them lie over
  the history pair (x = 238 to 247 um, y = 36 to 47 um), where the dw
  output's nets cross the pair eastwards on the upper layers, and one at
  the west side of the mouth of accumulator pair 2 (207.5, 44.5 um);
- tightest area 98% of what detailed routing can fill, at (168.7, 45.6) to
  (171.0, 47.9) um, the mouth of accumulator pair 1; 0.0% of the die above
  100%;
- timing after repair (router's timer, slow and fast corner): setup +11.3
  ps, hold +10.2 ps (D0: +20.0, +10.0).

With no overflow to speak of and timing met, detailed routing was started.

Routed and signed off
---------------------

Detailed routing ended with no violation (router), setup +13.6 ps in the
router's final report. The sign-off command on the routed E0 in the working
build:

.. code-block:: text

   SIGNOFF FAIL nbu_e0 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
           error run: runs/signoff.csv has no row for nbu_e0: run once with --record, and commit it

The record check fails until a run with --record writes E0's row; every
other check passed. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - E0 (e0-1)
     - D0 (release 1.3)
   * - die
     - 39,780.7 um2 (283.338 x 140.40 um)
     - 49,753.6 um2
   * - utilization, placed and routed (own outline check)
     - 68.1%, 69.4%
     - 54.2%, 55.0%
   * - setup, SS
     - +22.7 ps (u_seq.step_x[12] to lane 1's u_center.sum_q[23])
     - +27.3 ps
   * - hold, FF
     - +7.4 ps (scan input of u_gamma_buf.g_bank[1] read_data[48] from
       u_row_buf.g_bank[1] write_data_q[4])
     - +9.0 ps
   * - shift setup, SS
     - +4.71 ns
     - +4.68 ns
   * - clock slew
     - 50.9 ps
     - 40.7 ps
   * - static IR drop
     - 0.68%
     - 0.68%
   * - power, sign-off workload
     - 102.87 mW
     - 102.51 mW
   * - DRC, deck (105 of 522 windows) and router (whole die)
     - 0, 0
     - 0, 0
   * - SLVT share (own script)
     - 18.13%
     - 12.20%
   * - spares (own script)
     - 2.62%, farthest logic cell 21.2 um
     - 2.67%, 24.4 um

Own scripts (make own-checks-e0): 13 of 13 passed, among them the pin
order against A0 (321 pins), the outline (die 39,781 um2, core 2.050:1),
the clock tree (clk insertion at most 236.5 ps, clk_ctl 206.4 ps, skew 67.5
ps over all sinks, every memory at least 11.8 ps ahead of its launching
registers, u_row_buf.g_bank[1] at the fast corner) and the memory clock
count (18 memories clocked in exactly their enabled cycles over the 29,058
cycles of the workload).

Power by part (scripts/power_table.py on this run, against run d0-4):

.. list-table::
   :header-rows: 1

   * - Part
     - D0 (mW)
     - E0 (mW)
   * - memory power of the requirements
     - 80.00
     - 80.00
   * - memory clock pins
     - 4.70
     - 4.70
   * - memory inputs, outputs and leakage
     - 2.50
     - 2.49
   * - lanes
     - 6.82
     - 7.07
   * - clock tree
     - 2.81
     - 2.76
   * - accumulator
     - 2.30
     - 2.35
   * - rest of the logic
     - 3.39
     - 3.50
   * - total
     - 102.51
     - 102.87

The clock tree took a little less than D0's; the lanes and the rest a
little more, as the denser band took more repair buffers and more LVT and
SLVT cells (18.1% SLVT against 12.2%). The expectation of slightly lower
power from shorter wires did not hold.

Decision: the first floorplan met every target, so no second candidate was
built and no ECO stage was needed. The hold at the fast corner (+7.4 ps) is
the thinnest figure; no margin beyond A0's was added.
