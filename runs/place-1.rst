place-1: first placed timing
============================

``make place`` from the synthesized netlist: floorplan, macros, pins, grid,
scan swap, spares, global placement, scan stitch and detailed placement.

Die 280.908 x 177.12 um and core 276.588 x 172.8 um (aspect 1.60). Cells
8,343 um2 with spares and taps, macros 17,556 um2, 54.2% utilization.

.. code-block:: text

   worst slack max 7.87
   clk period_min = 992.13 fmax = 1007.93
   clk_ctl period_min = 1196.62 fmax = 835.68
   [INFO GPL-1019] Final overflow: 0.0987

OpenSTA on the placed DEF in mode func: setup WNS +9.0 ps, TNS 0, hold WNS
+20.6 ps with ideal clocks. Shift: setup +6,653 ps, hold +22.7 ps. The
tightest endpoints, 9 to 26 ps, are all in the first stage of the FP32 adder
(exponent compare, operand swap, alignment shift and significand add): lane
product to lane-sum adder, inside the lanes, the partial loop, and the
accumulator's dbeta add. They will lose slack to the clock tree's skew.

Growth (R10): 48,312 cells after synthesis, 53,738 after placement (+11.2%,
+7.3% without the 1,880 spare cells), plus 6,754 taps. SLVT is 7.6% of the
cells. Scan: 10,571 scan flops (160 spare flops), 16 chains of 660 and 661,
one lockup latch. Spares: 229 um2, 2.81% of cell area in 40 clusters, every
cell within 25 um of one.

A placement of an earlier, incomplete RTL drop read -19.9 ps on a lane path
(a register of the scaled gradient into the subtractor of pass two). With
the RTL as committed that path meets.
