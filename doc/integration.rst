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

The block contains no synchronizer between the two clocks. The paths
between them (the control registers' write strobe into the core, the
registered rst_n into the control domain's SLVERR decision, status into
ctl_irq and ctl_rdata) are timed from edges that coincide at the block's
pins, so the chip top must deliver clk_ctl at its pin within the offsets
below against clk. A clk_ctl that arrives earlier or later than that loses
register writes or moves the SLVERR edge. The hand-off timing model makes
clk_ctl a clock of its own and keeps port arcs only, so it does not carry
these paths, and the top's timing on the views cannot show them.

.. list-table::
   :header-rows: 1

   * - Level
     - clk_ctl early, at most (ps)
     - clk_ctl late, at most (ps)
   * - A0
     - 30.2
     - 20.9
   * - B1
     - 30.1
     - 21.0
   * - C0
     - 33.2
     - 24.4
   * - D0
     - 26.6
     - 25.7
   * - E0
     - 40.5
     - 40.5
   * - F0
     - 27.0
     - 29.4

Early is bounded by the setup slack from clk to clk_ctl and the hold slack
from clk_ctl to clk, late by the hold slack from clk to clk_ctl and the
setup slack from clk_ctl to clk; each figure is the least of the two over
the slow and the fast corner, and every bound comes from a hold slack at
the fast corner (make clock-cross, scripts/clock_cross.tcl: the router's
timer on each level's routed database with its views' SPEF and func
constraints, run signoff-14's build with E0 rebuilt at commit f9eb72f).
The slacks are beyond the block's
own clock uncertainty of 30 ps for setup and 8 ps for hold.

The block's internal insertion delay is at most 350 ps on clk and 420 ps on
clk_ctl, to balance with the neighbouring clusters. In scan shift the chip top bypasses its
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
Signals use M2 to M7 inside the block. The block draws its own M8 and M9
power straps, and its M9 straps are its supply pins (see Power). The chip top
routes no signal on M8 or M9 over the block.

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

The block's grid ends in horizontal M8 and vertical M9 straps, 1.6 um wide at
a 12.5 um pitch with VDD and VSS alternating, over the whole core. The M9
straps are the block's VDD and VSS pins. The chip top connects its power to
them: either its bumps or pads land on them, or its own grid above M9 meets
them with vias. Nothing of the top may cut them.

Two static IR analyses of the block are made, and the 3% limit holds in both.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Feed points
   * - sign-off command (drop figure of the sign-off run)
     - every M9 strap of the net along its whole length, as block pins
   * - the project's own estimate (make ir, on the placed design)
     - one 16 um bump a rail every 50 um in x and y on its M9 straps: VDD at
       x = 13.41 + 50i (i = 0 to 5), y = 10.16 + 50j (j = 0 to 3), VSS at
       x = 7.16 + 50i, y = 35.16 + 50j (j = 0 to 2), in um from the die's
       lower left corner

The chip top must feed the straps at least as densely as the second case, and
must budget its own drop separately, since the drops of the two levels add.

B1 stepping
-----------

B1 is a metal-only change of A0 (specification, section Respin B1). Its
ports, pin shapes, outline, placement, clock tree and power grid are those of
A0, and its GDS equals A0's on every device layer, M1 and V0. Every wire of
A0 but those of the change's own 48 nets is where A0 has it, clock and supply
wires included. At the registers, B1 adds STATUS bit 2 (NONFINITE), which
is set by a NaN or infinite dx, cleared by writing one, and raises ctl_irq
under IRQ_ENABLE bit 1 (interface specification, section NONFINITE (B1)). A0
reads that bit as zero. The running amax of B1 leaves non-finite dx out, so
the next scale of a tile with such values differs from A0's.

Masks. The XOR of the A0 and B1 GDS over every layer (make b1-xor) differs
on ten masks, which a mask order for the B1 stepping needs: V1, M2, V2, M3,
V3, M4, V4, M5, V5 and M6. V5 and M6 change only where A0 wiring of the
rerouted nets is gone; the change itself is routed on M2 to M5. M7, V6 and
all above, M1, V0 and every device layer are those of A0.

.. list-table::
   :header-rows: 1

   * - View (make b1-views, build/b1/flow/views)
     - Against A0
   * - GDS
     - the ten masks above differ
   * - LEF
     - the same pins, shapes and obstructions (scripts/lef_compare.py),
       with the pins in another order in the file
   * - Liberty, slow and fast
     - the same pins and arcs. The clock-to-output arcs of ctl_arready,
       ctl_awready, ctl_wready, ctl_bvalid, ctl_rvalid and ctl_irq are up
       to 30.2 ps later at the slow corner and 13.1 ps at the fast one,
       because the NONFINITE logic also loads the control reset register
       that gates them. scan_out[7] moves by up to 8.8 ps, dx_tvalid,
       dw_tvalid and row_tready by up to 2.8 ps, and every other pin by at
       most 0.9 ps (first table entry, scripts/liberty_delta.py, build of
       run signoff-14)
   * - netlist
     - 22 spare cells reconnected (nets eco_amax_* and eco_nonfinite_*),
       no cell added, removed or resized
   * - SPEF
     - the change's 48 nets differ
   * - SDC by mode
     - identical

The Liberty views of both steppings are timed on the extracted wires of
their SPEF since release 1.1; those of release 1.0 were timed without the
wires, and their clock-to-output arcs were up to 316 ps early at the slow
corner (scan_out[10]; row_tready 250 ps).

Each view gives clk and clk_ctl a minimum period, which the top may check
against its clocks (make view-period checks every view against its level's
periods; build of run signoff-14 with E0 rebuilt at commit f9eb72f):

.. list-table::
   :header-rows: 1

   * - Minimum period (ps)
     - A0
     - B1
     - C0
     - D0
     - E0
     - F0
   * - clk, slow
     - 967.0
     - 967.0
     - 822.0
     - 987.8
     - 978.1
     - 991.1
   * - clk_ctl, slow
     - 609.2
     - 609.4
     - 631.8
     - 596.9
     - 663.7
     - 593.5
   * - clk, fast
     - 565.6
     - 565.6
     - 492.0
     - 574.4
     - 567.7
     - 577.6
   * - clk_ctl, fast
     - 317.2
     - 317.3
     - 320.8
     - 311.3
     - 331.3
     - 302.3

Every view is within its level's periods: C0's slow view gives clk 822.0 ps
against 833.33 ps, and the other levels' clk at most 991.1 ps (F0) against
1,000 ps.

The views of release 1.2 and earlier gave clk 1,031.8 ps (A0) and 904.7 ps
(C0) at the slow corner, above each period, and clk_ctl no figure. The
router's timer, which writes the views, counted the inputs of a gate that
switch together, which sign-off's timer does not, and with scan_en held at 0
that added up to 84 ps to the worst register-to-register path. The writer
now reads paths as sign-off does, and clk_ctl, a generated clock, is given
the writer as a clock of its own with the same edges, so that it gets a
figure. Only these entries and a few arcs moved, by less than 7 ps.

The chip top takes the B1 views in place of the A0 ones. Its own timing
closure against the block need not change, since ports and budgets are the
same, but its flat timing should be run again on the B1 Liberty and SPEF.

C0 speed grade
--------------

C0 (specification, section Speed grade C0) takes the cluster slot of A0 and
B1 at a core clock of 833.33 ps. Its die, pin names, layers, shapes and
places and its macro places are those of A0 (make c0-pins compares them),
and its LEF has the same pins, shapes and obstructions as A0's
(scripts/lef_compare.py). Its function and registers are B1's. The chip top
keeps its floorplan and its routing to the block, and is timed again at
1.2 GHz.

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Requirement at the block boundary
   * - ``clk``
     - 833.33 ps
     - cluster clock
   * - ``clk_ctl``
     - 1,666.67 ps
     - clk divided by two at the chip top, edges aligned as for A0
   * - both, scan shift
     - 10 ns
     - as for A0

The port budgets of A0 (Port timing) hold unchanged, so the outside keeps
400, 450, 550 and 900 ps of each 833.33 ps period and the block the rest.
The top's clock tree stays as built for A0. C0's mean register insertion
stays within 30 ps of A0's at the slow and the fast corner:

.. list-table::
   :header-rows: 1

   * - Mean register insertion (ps, own clock-tree script)
     - A0
     - C0
   * - clk, SS
     - 212.0
     - 220.9
   * - clk_ctl, SS
     - 213.7
     - 213.4
   * - clk, FF
     - 129.9
     - 135.2
   * - clk_ctl, FF
     - 128.8
     - 127.9

The C0 views (make c0-views, build/c0/flow/views) have the same pins and
arcs as A0's. Every arc of a kind, first table entries, C0 against A0
(scripts/liberty_delta.py --ranges, build of run signoff-14):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Slow corner (ps)
     - Fast corner (ps)
   * - clock-to-output of the functional outputs
     - -88.8 to +77.9
     - -42.6 to +36.7
   * - setup of the functional inputs
     - -133.6 to +40.1
     - -73.4 to +13.8
   * - hold of the functional inputs
     - -32.4 to +64.3
     - -10.2 to +29.7
   * - clock-to-output of the scan outputs
     - -116.4 to +92.4
     - -46.9 to +41.0

The largest changes are those of dx_tready, dw_tready, dx_tvalid,
row_tready, some dw_tdata and dx_tdata outputs, and the scan ports. A hold figure is the time after the
clock edge at the pin that an input must hold, within the budget's minimum
input delay, which counts from the clock's arrival at the port registers.

With the function of B1, a top that runs B1 and C0 side by side sees the
same registers and the same results.

D0 low-power stepping
---------------------

D0 (specification, section Low-power stepping D0) takes the cluster slot of
A0, B1 and C0 at A0's clocks. Its die, pin names, layers, shapes and places
and its macro places are those of A0 (make d0-pins compares them), and so
are its port budgets and cycle behaviour. Its function and registers are
B1's. The chip top keeps its floorplan, its routing to the block, its clock
tree and its timing against the block, and takes the D0 views (make
d0-views, build/d0/flow/views) in place of A0's.

What changes for the top is the block's power and, slightly, its arcs. On
the sign-off workload at the typical corner D0 takes 102.5 mW (A0
148.7 mW, run signoff-14), of which 80 mW is the requirements' memory power that the
analysis adds to every memory. The static IR analysis uses the same memory
figures as A0's, so the top's supply budget for the block falls with the
logic and clock-pin power alone.

.. list-table::
   :header-rows: 1

   * - Mean register insertion (ps, own clock-tree script)
     - A0
     - D0
   * - clk, SS
     - 212.0
     - 221.9
   * - clk_ctl, SS
     - 213.7
     - 213.3
   * - clk, FF
     - 129.9
     - 134.1
   * - clk_ctl, FF
     - 128.8
     - 128.4

Every memory is clocked at least 14.4 ps ahead of its earliest launching
register at both corners (own clock-tree script, --macro-lead), as in A0.
The leads that this takes at the fast corner are up to 47.6 ps at the slow
one, so the skew over all sinks, memory clock pins included, is 92.2 ps at
the slow corner, above the 80 ps of the specification (README, Open).

The D0 views have the same pins and arcs as A0's. Every arc of a kind,
first table entries, D0 against A0 (scripts/liberty_delta.py --ranges,
build of run signoff-14):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Slow corner (ps)
     - Fast corner (ps)
   * - clock-to-output of the functional outputs
     - -91.8 to +79.9
     - -47.7 to +34.9
   * - setup of the functional inputs
     - -66.7 to +38.5
     - -24.2 to +19.4
   * - hold of the functional inputs
     - -51.5 to +60.1
     - -31.2 to +24.0
   * - clock-to-output of the scan outputs
     - -136.9 to +174.2
     - -66.1 to +80.8

The scan outputs move most, since their chains are stitched anew by
location in every full-mask layout. The functional arcs move as the
placement of their port registers does. The top is timed again on the D0
views, as for any new stepping.

E0 area derivative
------------------

E0 (specification, section Area derivative E0) is D0's function in a
smaller cluster slot. It does not drop into A0's slot: the top gives it an
outline of its own.

Outline. The die is 283.338 x 140.40 um = 39,781 um2 (A0: 280.908 x
177.12 um = 49,754 um2), with the core 2.16 um inside each edge. Like A0's,
the block's grid ends in horizontal M8 and vertical M9 straps at A0's
pitches, and its M9 straps are its supply pins (make e0-views writes its LEF,
build/e0/flow/views/nbu.lef).

Pins. E0 has A0's ports, on A0's edges in A0's order, on the same layers
with the same shapes (make e0-pins checks this against A0's placement).
Their positions are scaled to the new edges: a south pin keeps its share of
the die's width (x scaled by 1.00865, 14.27 to 254.99 um); a west or east
pin keeps its share of the height below the logic band's top (y scaled by
1.15326; west 2.22 to 50.84 um, east 2.22 to 47.96 um). The top routes to
the positions in the LEF, not to A0's.

Clocks. E0 is balanced against other E0 clusters, not against A0, so its
insertion is not held to A0's. The top balances E0 clusters on these means
(own clock-tree script, routed E0):

.. list-table::
   :header-rows: 1

   * - Mean register insertion (ps)
     - A0
     - E0
   * - clk, SS
     - 212.0
     - 225.2
   * - clk_ctl, SS
     - 213.7
     - 207.0
   * - clk, FF
     - 129.9
     - 137.6
   * - clk_ctl, FF
     - 128.8
     - 123.4

Every memory is clocked at least 7.0 ps ahead of its earliest launching
register at both corners. Port budgets, cycle behaviour, registers and
function are D0's, and so is the power the top budgets for the block (the
README gives E0's measured figure). The E0 views (make e0-views,
build/e0/flow/views) give the minimum periods in the table above.

F0 memory derivative
--------------------

F0 (specification, section Memory derivative F0) is D0's function in E0's
cluster slot, with the gradient accumulators on four 256x256 memories. It
drops into E0's slot: the top sees E0's outline, pins and clock balance.

Outline and pins. F0's die is E0's, 283.338 x 140.40 um = 39,781 um2, and
its grid and supply pins are E0's. Every signal pin has E0's edge, order,
layer, shape and place (make f0-pins compares F0's DEF with E0's: die and
323 pins as in the base). The LEF of make f0-views
(build/f0/flow/views/nbu.lef) has E0's pins and obstructions
(scripts/lef_compare.py on the two views: LEF SAME, 324 PIN and OBS blocks
alike).

Memories. F0 has 14 memories, each clocked through its own gate in exactly
its enabled cycles (own memory clock count on the routed netlist): the row
buffer and gamma store (eight fakeram_256x64, as E0's), the accumulators
(four fakeram7_256x256, 33.25 x 84 um, where E0 has eight fakeram_256x128)
and the amax history (two fakeram7_256x32). The 256x256's views are
typical only, so the timing of paths that touch it is an estimate, with the
memories' 10% derate. For IR the specification takes 12 mW a 256x256 (80
mW over the 14 memories, as E0's 18).

Clocks. The top balanced E0's slot on E0's recorded means; F0's stay within
30 ps of them at both corners (own clock-tree script on the routed F0 and
E0 of run signoff-14, with E0's means as F0's reference):

.. list-table::
   :header-rows: 1

   * - Mean register insertion (ps)
     - E0
     - F0
     - F0 - E0
   * - clk, SS
     - 225.2
     - 209.6
     - -15.6
   * - clk_ctl, SS
     - 207.0
     - 199.1
     - -7.9
   * - clk, FF
     - 137.6
     - 131.2
     - -6.4
   * - clk_ctl, FF
     - 123.4
     - 118.7
     - -4.7

Insertion is at most 226.3 ps on clk and 202.7 ps on clk_ctl at SS, skew at
most 66.1 ps over every sink, and every memory is clocked at least 6.3 ps
ahead of its earliest launching register at both corners. F0's clk_ctl is
balanced to within 20 ps of its clk, not 10 ps as in E0, so that both stay
within 30 ps of E0's means (runs/f0-3.rst). Port budgets,
cycle behaviour, registers and function are D0's; the power on the sign-off
workload is given in the README. The F0 views (make f0-views,
build/f0/flow/views) give the block's timing at both corners.

