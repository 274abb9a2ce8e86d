eco-1: the B1 change on the routed A0 database
===============================================

The B1 change (doc/respin_b1.rst) was tried on the routed A0 database of
commit 8df6fb0 with ``make b1``: flow/eco_b1.tcl reconnects spares on
6_final.odb, the touched nets are routed again on M2 to M7, and the flow's
final report and GDS merge run on the result in build/b1/flow.

Routing
-------

The first trial formed each lane's non-finite flag from the 16 inverted lane
output bits, took out the wires of the 70 touched nets and called the
detailed router on the whole database. The router stopped with 1,432
violations after 8 rounds, most of them M2 shorts at x 150 to 200 um, y 10
to 30 um, where the lane output registers and two spare clusters sit in the
densest part of the logic band:

.. code-block:: text

   Violations left: 825 Short on M2, 270 Lef58EolKeepOut on M2, 142 Lef58SpacingEndOfLine on M2, ...
     65 at ( 160.77 21.67 ) - ( 163.18 22.81 ): more nets than tracks

Routing only the edited nets in the router's edit mode (follow_edits) left
124, and four further passes 65 to 94, all around the same clusters and on
the lane bits' nets. Taking the gates from more clusters, with 15 or 30 um
of extra distance for each spare already taken in a cluster, made it worse
(1,572 and 2,227), because more tie nets and longer wires then crossed the
same area. The cause was the 16 long wires from the lane registers. The
quantizer already decodes the all-ones exponent of each lane for its NaN
and infinity classes, so A0 now keeps that decode as a net (special) and B1
reads it. With that A0 (commit 8b7b0f1) the edit touches 45 nets, the
router leaves 2 violations and one further pass ends with none.

Spares and timing
-----------------

scripts/spare_use.py on the A0 and B1 netlists:

.. code-block:: text

   change amax: 8 of 30 spares, 8 logic gates and 0 flops
   change nonfinite: 12 of 30 spares, 11 logic gates and 1 flop
   SPARE USE PASS: 20 spares used (amax 8, nonfinite 12), no cell added, removed or resized

The spares are in clusters 20, 25 and 26 (the list is build/b1/spare_use.txt
and the map build/b1/spare_map.txt). Slack of the touched paths at the slow
corner, func mode, with extracted parasitics (make b1-timing):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - A0 setup (ps)
     - B1 setup (ps)
     - A0 hold (ps)
     - B1 hold (ps)
   * - lane_max_q (lane choice)
     - 253.1
     - 165.3
     - 73.7
     - 73.7
   * - amax clock gate enable
     - 116.9
     - 87.2
     - 207.9
     - 210.5
   * - core_value_q[2] (STATUS read)
     - 413.9
     - 383.8
     - 125.0
     - 92.7
   * - irq_q
     - 786.5
     - 752.7
     - 48.2
     - 60.1
   * - NONFINITE flop
     - 
     - 511.6
     - 
     - 43.9

The lane choice gains an AOI21 and an inverter, 88 ps with their wires.

Layers and the frozen check
---------------------------

The base-layer XOR (make b1-xor) of the A0 and B1 GDS is empty over 25
layer and datatype pairs, every device layer, M1 and V0. M1 holds 87 more
shapes in B1, the enclosures of new VIA12s, all inside existing M1 shapes:

.. code-block:: text

   M1       drawing  19/0       1205207    1205294      0     0.000000
   V0       drawing  18/0       5205716    5205716      0     0.000000
   XOR EMPTY: 25 layers of nbu match

The sign-off command's frozen check on nbu_b1 (--only frozen, goals,
placement, routing) gave cells_added, cells_removed, cells_resized and
cells_moved 0, nets_rerouted 913, routing and placement passed. Its M1 item
failed with 628 changes, each a new or moved VIA12 (on the spare pins and on
neighbours that the router moved), which that check counts as M1. The item
stands in signoff/pending as a tool row, with the XOR in its place.

Not yet run here: the equivalence of the B1 netlist with the patched RTL,
and the whole sign-off of nbu_b1 (see the sign-off run records).
