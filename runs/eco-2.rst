eco-2: B1 routed with every other A0 wire held
==============================================

The B1 change of release 1.0 (runs/eco-1.rst) was routed in the router's
incremental mode, which also moved the wires of 660 A0 nets that the change
does not touch, 27 of them clock nets, and changed every mask from M2 to M7.
Since commit 92847c1 the change is routed with every other wire of A0 held
(doc/respin_b1.rst, section Routing of the change). The figures below are
from ``make b1`` in the working build and the sign-off command's slack,
electrical, frozen and clocks checks on it (``--only``, folder
build/so_b1_h1), at commit 9dcb5f0; run signoff-7 rebuilt the same B1 DEF
byte for byte from a clean checkout of that commit, and its GDS holds the
same shapes.

Routing
-------

flow/eco_b1.tcl took the wires off the 48 nets whose connections change
(22 new, 26 of A0). flow/eco_route.tcl read the patched DEF, held 60,907
routed nets as 1,084,355 special shapes (59 nets without wires were held as
they are) and routed the 48 nets on M2 to M5: 1,044 um of wire, 406 VIA12,
0 violations, 7 seconds of detailed routing. One of the 48, the output of
the compare's copy whose loads all moved (net5665), keeps its driver alone
and needs no wire.

.. code-block:: text

   eco_route: 60907 nets held as 1084355 special shapes, 59 held without wires, 48 nets to route
   eco_route: 1 of the change's nets with one pin left, which need no wire: net5665
   eco_route: 0 violations, 0 of the change's nets without wires
   DEF SPLICE: 48 nets taken from build/b1/flow/eco_routed.def, 47 of them with wires, every other line of build/b1/flow/eco_edit.def kept

A first route on M2 to M7 was also clean, with 175 um on M6 and 24 um on
M7; M2 to M5 gave the same wire length (1,040 and 1,044 um) and leaves M6,
M7 and their vias alone, so the change keeps to M2 to M5.

Nets and masks
--------------

``make b1-wiring`` (scripts/wiring_check.py) on the A0 and B1 DEFs:

.. code-block:: text

   WIRING PASS: 61015 nets: 60966 held, 49 the change's, 0 moved with a reason, 0 unexplained; clock nets changed 0; supply nets changed 0

The 49 are the 48 routed nets and the A0 scan net of the NONFINITE spare
flop, which B1 names eco_nonfinite_status_n. No A0 signal net outside the
change moved, so flow/eco_moved_nets.txt names none.

``make b1-xor``, every layer (drawing purpose; the pin purposes and the
layers above M7 show no difference):

.. code-block:: text

   M1       drawing  19/0    base            1205207    1205230      0     0.000000
   M2       drawing  20/0    interconnect     747167     747282    265     1.201446
   V1       drawing  21/0    interconnect    3133469    3133492    259     0.083916
   V2       drawing  25/0    interconnect     278867     278947    370     0.119880
   M3       drawing  30/0    interconnect     530139     530523    263     1.437966
   V3       drawing  35/0    interconnect     110684     110842    228     0.098496
   M4       drawing  40/0    interconnect     221126     221797    221    12.730704
   V4       drawing  45/0    interconnect      88121      88375    266     0.153216
   M5       drawing  50/0    interconnect     134066     134453    121    11.986752
   V5       drawing  55/0    interconnect      26790      26788      2     0.001536
   M6       drawing  60/0    interconnect      50670      50667      1     0.006080
   V6       drawing  65/0    interconnect      54903      54903      0     0.000000
   M7       drawing  70/0    interconnect      16543      16543      0     0.000000
   MASKS CHANGED: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6
   XOR EMPTY: 25 base layers of nbu compared, 7 of them absent from both; 34 interconnect layers listed

V5 and M6 lose two vias and one segment: the A0 wiring of _010126_, one of
the rerouted nets. Release 1.0 changed twelve masks (M2 to M7, V1 to V6).

The frozen check
----------------

cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted
49 (705 in release 1.0); placement, base_layers, clock_tree, pins, outline,
ports and V0 pass. Its M1 item counts 49 changes, one for each net of the
change, each named by its first new VIA12 (508 in release 1.0, where the
nets that the router moved counted too). No M1 shape differs in the XOR;
the item stays in signoff/pending as a tool row, restated with this count.

Timing
------

Worst slack of the sign-off command (5 % derates), A0 from run signoff-7
and B1 from build/so_b1_h1; both modes, every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - A0 setup, func (ps)
     - B1 setup, func (ps)
     - A0 hold (ps)
     - B1 hold (ps)
     - shift setup, A0 and B1 (ns)
   * - SS
     - +24.4
     - +14.6
     - +26.0
     - +26.0
     - +4.720
   * - TT
     - +207.3
     - +206.9
     - +16.9
     - +16.9
     - +4.801
   * - FF
     - +257.0
     - +256.2
     - +8.2
     - +8.2
     - +4.847

The worst B1 path at SS ends at the amax clock gate's enable
(u_quant.lane_max_q[1] to u_quant.u_amax_gate.u_icg/ENA), as in release 1.0,
where it had +4.6 ps. The electrical and clocks checks pass.

``make b1-timing`` (scripts/eco_timing.tcl, the router's timer on its own
extraction, no derates) gives the touched endpoints. It timed without the
extracted wires until commit e2fc1cc, so the table of eco-1 holds estimates:

.. code-block:: text

   lane_maximum   A0 setup    194.7 hold     78.1   B1 setup     12.5 hold     78.0
   amax_gate      A0 setup     77.6 hold    227.0   B1 setup      2.5 hold    241.8
   status_read    A0 setup    334.6 hold    130.3   B1 setup    273.2 hold    155.0
   interrupt      A0 setup    727.2 hold     94.7   B1 setup    664.2 hold    140.9
   nonfinite      A0 setup        - hold        -   B1 setup    282.1 hold    100.6

The router's timer reads these paths later than the sign-off command's
(tools/README.rst, on its state-dependent arcs); the sign-off figure is the
one of record.

Whole-die checks
----------------

The router's own count of violations over the whole B1 die
(``make own-router-drc``, the routed database, routing nothing): 0, as on
A0.
