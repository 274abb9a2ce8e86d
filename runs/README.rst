Runs
====

One row for each run that decided something, newest last. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates (10% on the memories) and
30 ps setup uncertainty. Before the clock tree the clocks are ideal and the
parasitics estimated. Figures that rest on the memories' typical-only view
are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - synth-1
     - synthesis
     - -175 (estimate)
     - -39,481
     - 
     - 
     - 
     - 48,312 + 18 macros
     - 6,542
     - synth-1.rst
   * - place-1
     - detailed placement
     - +9.0
     - 0
     - +20.6 (ideal clocks)
     - 0.099 (placement)
     - not run
     - 53,738 + 6,754 taps
     - 8,343
     - place-1.rst
   * - ir-1
     - placement, static IR
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ir-1.rst
   * - signoff-1
     - GDS, whole sign-off
     - +46.7
     - 0
     - +9.1 (FF)
     - 0 (routed)
     - 0
     - 57,586 with fill and taps
     - 8,566
     - signoff-1.rst
   * - signoff-2
     - GDS, whole sign-off (make signoff)
     - +46.7
     - 0
     - +9.1 (FF)
     - 0 (routed)
     - 0
     - 57,586 with fill and taps
     - 8,566
     - signoff-1.rst
   * - eco-1
     - B1 change on the routed A0, GDS
     - +160.7 on the lane choice (own script, no derate)
     - 
     - +43.9 (touched paths)
     - 0
     - 0 after two further passes
     - 21 spares reconnected, none added
     - 8,541
     - eco-1.rst
   * - signoff-3 (A0)
     - GDS, whole sign-off from a clean checkout (make signoff)
     - +24.4
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 0
     - 57,772 with fill and taps
     - 8,541
     - signoff-3.rst
   * - signoff-3 (B1)
     - GDS, sign-off of the first B1 change, stopped
     - met
     - 
     - met
     - 0 (routed)
     - 0
     - 57,772 with fill and taps
     - 8,541
     - signoff-3.rst (equiv, rtl, slew failed)
   * - signoff-4
     - GDS, sign-off of B1 (b7e80f3), stopped
     - -45.5
     - -1,285
     - +8.2 (FF)
     - 0 (routed)
     - 0
     - 57,772 with fill and taps
     - 8,541
     - signoff-3.rst
   * - eco-1 (2122b25)
     - B1 change with a third spare inverter, GDS
     - +200.0 on the lane choice (own script, no derate)
     - 
     - +43.9 (touched paths)
     - 0
     - 0 after one round of rerouting
     - 22 spares reconnected, none added
     - 8,541
     - eco-1.rst
   * - signoff-5
     - GDS, whole sign-off of B1 in the working build
     - +4.6
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 0
     - 57,772 with fill and taps
     - 8,541
     - signoff-5.rst
   * - signoff-6 (A0)
     - GDS, whole sign-off from a clean checkout (make signoff), release 1.0
     - +24.4
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 0
     - 57,772 with fill and taps
     - 8,541
     - signoff-6.rst
   * - signoff-6 (B1)
     - GDS, whole sign-off from a clean checkout (make signoff), release 1.0
     - +4.6
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 0
     - 57,772 with fill and taps
     - 8,541
     - signoff-6.rst
   * - eco-2
     - B1 change routed with every other A0 wire held, GDS
     - +14.6 (sign-off command, --only)
     - 0
     - +8.2 (FF)
     - 0
     - 0 (router), 49 nets changed, 0 clock nets
     - 22 spares reconnected, none added
     - 8,541
     - eco-2.rst
   * - signoff-7 (A0)
     - GDS, whole sign-off from a clean checkout (make signoff), release 1.1
     - +24.4
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 57,772 with fill and taps
     - 8,541
     - signoff-7.rst
   * - signoff-7 (B1)
     - GDS, whole sign-off from a clean checkout (make signoff), release 1.1
     - +14.6
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 57,772 with fill and taps
     - 8,541
     - signoff-7.rst
   * - c0-1
     - C0 synthesis and placement at 833 ps, then GDS and sign-off timing
     - -58.6 placed (ideal clocks); +3.8 routed (sign-off command, --only)
     - -6,045 placed; 0 routed
     - +8.9 (FF)
     - 0.099 (placement); 20 tracks at global route, 0 routed
     - 0 (router)
     - 61,870 with fill and taps
     - 8,941
     - c0-1.rst
   * - c0-2
     - C0 with the loop's select, the stream skids and the scan budget, GDS
       and sign-off timing
     - -10.3 placed (ideal clocks); +17.6 routed (sign-off command, --only)
     - -55.2 placed; 0 routed
     - +8.1 (FF)
     - 0.099 (placement); 5 tracks at global route, 0 routed
     - 0 (router)
     - 61,754 with fill and taps
     - 8,992
     - c0-2.rst
   * - signoff-8 (A0)
     - GDS, whole sign-off from a clean checkout, release 1.2
     - +24.4
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 57,772 with fill and taps
     - 8,541
     - signoff-8.rst
   * - signoff-8 (B1)
     - GDS, whole sign-off from a clean checkout, release 1.2
     - +14.6
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 57,772 with fill and taps
     - 8,541
     - signoff-8.rst
   * - signoff-8 (C0)
     - GDS, whole sign-off from a clean checkout at 833.33 ps, release 1.2
     - +17.6
     - 0
     - +8.1 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 61,754 with fill and taps
     - 8,992
     - signoff-8.rst
   * - d0-1
     - A0 of release 1.2, sign-off power check alone
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - d0-1.rst
   * - d0-2
     - D0 with the memory clock gates, GDS and sign-off timing and power
     - +27.1 routed (sign-off command, --only)
     - 0
     - +9.5 (FF)
     - 0 routed
     - 0 (router)
     - 57,895 with fill and taps
     - 8,562
     - d0-2.rst
   * - d0-3
     - D0 with the logic gates as well, GDS and sign-off timing and power
     - +25.4 routed (sign-off command, --only)
     - 0
     - +3.7 (FF)
     - 13 tracks at global route, 0 routed
     - 0 (router)
     - 57,715 with fill and taps
     - 8,531
     - d0-3.rst
   * - d0-4
     - D0 with a 15 ps memory lead, GDS and sign-off timing and power
     - +27.3 routed (sign-off command, --only)
     - 0
     - +9.0 (FF)
     - 0 routed
     - 0 (router)
     - 57,491 with fill and taps
     - 8,556
     - d0-4.rst
   * - signoff-9 (A0)
     - GDS, whole sign-off from a clean checkout, release 1.3
     - +24.4
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 57,772 with fill and taps
     - 8,541
     - signoff-9.rst
   * - signoff-9 (B1)
     - GDS, whole sign-off from a clean checkout, release 1.3
     - +14.6
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 57,772 with fill and taps
     - 8,541
     - signoff-9.rst
   * - signoff-9 (C0)
     - GDS, whole sign-off from a clean checkout at 833.33 ps, release 1.3
     - +17.6
     - 0
     - +8.1 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 61,754 with fill and taps
     - 8,992
     - signoff-9.rst
   * - signoff-9 (D0)
     - GDS, whole sign-off from a clean checkout, 102.5 mW, release 1.3
     - +27.3
     - 0
     - +9.0 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 57,491 with fill and taps
     - 8,556
     - signoff-9.rst
   * - e0-1
     - E0's first floorplan: placement, global route, GDS and sign-off in
       the working build
     - -41.4 placed (ideal clocks, one endpoint); +11.3 at global route
       (router); +22.7 routed (sign-off command)
     - -41.4 placed; 0 routed
     - +7.4 (FF)
     - 6 edges by one track each at global route, all with free tracks; 0
       routed
     - 0 (105 windows; 0 over the whole die by the router)
     - 58,108 with fill and taps
     - 8,616
     - e0-1.rst
   * - signoff-10 (A0)
     - GDS, whole sign-off from a clean checkout, release 1.4
     - +24.4
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 57,772 with fill and taps
     - 8,541
     - signoff-10.rst
   * - signoff-10 (B1)
     - GDS, whole sign-off from a clean checkout, release 1.4
     - +14.6
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 57,772 with fill and taps
     - 8,541
     - signoff-10.rst
   * - signoff-10 (C0)
     - GDS, whole sign-off from a clean checkout at 833.33 ps, release 1.4
     - +17.6
     - 0
     - +8.1 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 61,754 with fill and taps
     - 8,992
     - signoff-10.rst
   * - signoff-10 (D0)
     - GDS, whole sign-off from a clean checkout, 102.5 mW, release 1.4
     - +27.3
     - 0
     - +9.0 (FF)
     - 0 (routed)
     - 0 (105 windows; 0 over the whole die by the router)
     - 57,491 with fill and taps
     - 8,556
     - signoff-10.rst
   * - signoff-10 (E0)
     - GDS, whole sign-off from a clean checkout, 39,781 um2, 102.9 mW, release 1.4
     - +22.7
     - 0
     - +7.4 (FF)
     - 0 (routed)
     - 0 (87 of 435 windows, 163 over three seeds; 0 over the whole die by the router)
     - 58,108 with fill and taps
     - 8,616
     - signoff-10.rst
   * - f0-1
     - F0's first floorplan: placement, global route, GDS and sign-off in
       the working build
     - +2.3 placed (ideal clocks); +17.3 at global route (router); -19.6
       routed (sign-off command: scan_out[13] in func mode)
     - 0 placed; -19.6 routed
     - +6.4 (FF)
     - 12 edges by one track each at global route, all with free tracks,
       over the history pair; 1 routed (M4 spacing at the pairs' back)
     - 0 (87 of 435 windows)
     - 56,133 with fill and taps
     - 8,101
     - f0-1.rst
   * - f0-2
     - F0 with the back gap and the scan-port budget: placement, global
       route, GDS and sign-off in the working build
     - -21.1 placed (ideal clocks, 11 endpoints); +22.3 routed (router);
       +33.8 routed (sign-off command)
     - -48.9 placed; 0 routed
     - +8.1 (FF)
     - 29 edges by one track each at global route, all with free tracks,
       over the history pair; 0 routed
     - 0 (87 of 435 windows; 0 over the whole die by the router)
     - 56,182 with fill and taps
     - 8,136
     - f0-2.rst
   * - signoff-11 (A0 to E0)
     - GDS, whole sign-off from a clean checkout, with F0; not a release
     - as signoff-10
     - 0
     - as signoff-10
     - 0 (routed)
     - 0 (as signoff-10)
     - final DEFs as release 1.4
     - as signoff-10
     - signoff-11.rst
   * - signoff-11 (F0)
     - GDS, whole sign-off from a clean checkout; SIGNOFF PASS, own
       clock-tree script failed (clk_ctl mean 31.3 ps over E0's)
     - +40.7
     - 0
     - +7.3 (FF)
     - 0 (routed)
     - 0 (87 of 435 windows, 162 over three seeds)
     - 57,020 with fill and taps
     - 8,262
     - signoff-11.rst
   * - f0-3
     - F0 rebuilt from scratch with clk_ctl balanced to within 20 ps of
       clk: placement, global route, GDS and sign-off in the working build
     - -103.7 placed (ideal clocks, 22 endpoints); +13.9 routed (router);
       +25.2 routed (sign-off command)
     - -558.4 placed; 0 routed
     - +5.4 (FF)
     - 13 edges by one track each at global route, all with free tracks; 0
       routed
     - 0 (87 of 435 windows; 0 over the whole die by the router)
     - 56,992 with fill and taps
     - 8,216
     - f0-3.rst
   * - signoff-12 (A0 to E0)
     - GDS, whole sign-off from a clean checkout, release 1.5
     - as signoff-10
     - 0
     - as signoff-10
     - 0 (routed)
     - 0 (as signoff-10)
     - final DEFs as release 1.4
     - as signoff-10
     - signoff-12.rst
   * - signoff-12 (F0)
     - GDS, whole sign-off from a clean checkout, 39,781 um2, 100.9 mW,
       release 1.5; final DEF as f0-3's
     - +25.2
     - 0
     - +5.4 (FF)
     - 0 (routed)
     - 0 (87 of 435 windows, 162 over three seeds; 0 over the whole die by
       the router)
     - 56,992 with fill and taps
     - 8,216
     - signoff-12.rst
   * - port-1
     - every level laid out again for the port rules of the row ingress,
       working build: first layout, pins kept, B1 change's slack kept,
       hold margins
     - A0 +52.5, B1 +52.5 (sign-off command, slack group)
     - 0
     - A0 +8.5, B1 +9.0 (FF)
     - 
     - 
     - 
     - 
     - port-1.rst
   * - signoff-13 (A0, B1, C0, F0)
     - GDS, whole sign-off from a clean checkout of 54c44f1, release 1.6
     - A0 +52.5, B1 +52.5, C0 +4.5 (at 833.33 ps), F0 +32.7
     - 0
     - A0 +8.5, B1 +9.0, C0 +8.1, F0 +7.5 (FF)
     - 0 (routed)
     - 0 (105 of 522 windows; 87 of 435 for F0; 0 over the whole die by
       the router)
     - synthesis: A0 48,532, C0 49,644, F0 47,012
     - A0 8,829, C0 8,784, F0 8,224
     - signoff-13.rst
   * - signoff-13 (E0, D0)
     - E0 with hold repaired to 20 ps (5f73d47) and D0 with a memory clock
       lead of 20 ps (ba1edb7), rebuilt from the clock tree on from the
       clean build's placement, each signed off by its own run
     - E0 +33.1, D0 +29.4
     - 0
     - E0 +8.0, D0 +14.4 (FF)
     - 0 (routed)
     - 0 (87 of 435 windows for E0, 105 of 522 for D0; 0 over the whole die
       by the router)
     - synthesis: 48,410 (D0's netlist)
     - E0 8,838, D0 8,761
     - signoff-13.rst
   * - signoff-14 (A0, B1, C0, D0, F0)
     - GDS, whole sign-off from a clean checkout of 868d1b1, release 1.7
     - A0 +38.7, B1 +38.7, C0 +16.5 (at 833.33 ps), D0 +20.3, F0 +16.5
     - 0
     - A0 +14.6, B1 +15.1, C0 +4.5, D0 +11.1, F0 +8.8 (FF)
     - 0 (routed)
     - 0 (105 of 522 windows; 87 of 435 for F0; 0 over the whole die by
       the router)
     - synthesis: A0 48,710, C0 50,309, D0 48,082, F0 47,006
     - A0 8,769, C0 8,988, D0 8,713, F0 8,203
     - signoff-14.rst
   * - signoff-14 (E0)
     - E0 with its port buffers held (c456849, 692145b) and hold repaired to
       30 ps (f9eb72f), rebuilt from the clock tree on from the clean
       build's placement and signed off by its own run
     - E0 +32.5
     - 0
     - E0 +11.8 (FF)
     - 0 (routed)
     - 0 (87 of 435 windows; 0 over the whole die by the router)
     - synthesis: 48,082 (D0's netlist)
     - E0 9,323
     - signoff-14.rst
