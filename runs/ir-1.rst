ir-1: static IR on the first floorplan
======================================

Static IR drop with OpenROAD's analyze_power_grid on the placed design
(``make ir``), with 80 mW of macro power (6 mW per 256x128, 3.5 mW per
256x64, 2 mW per 256x32) and 36 mW of cell power at the default activity,
without a clock tree. The grid is fed at assumed bump sites on M9 with 16 um
pads: VDD at x = 13.41 + 50i (i = 0 to 5), y = 10.16 + 50j (j = 0 to 3), VSS
at x = 7.16 + 50i, y = 35.16 + 50j (j = 0 to 2).

With M8 and M9 straps of 1.6 um at a 25 um pitch, VSS read 3.84%, over the
3% limit and over the 2.5% at which the plan asks for a denser grid (R11).
At a 12.5 um pitch:

.. code-block:: text

   rail VDD: worst drop 11.50 mV, 1.83% of 0.63 V; in the macro row 10.00 mV, 1.59%
   rail VSS: worst drop 14.05 mV, 2.23% of 0.63 V; in the macro row 14.05 mV, 2.23%

The drop is an estimate: the cell activity is the default one, and the
sign-off figure will use the workload's activity on the routed design.
