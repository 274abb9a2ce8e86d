eco-1: the B1 change on the routed A0 database
===============================================

The B1 change (doc/respin_b1.rst) was tried on the routed A0 database with
``make b1`` (first at commit 8df6fb0, last at commit b7e80f3): flow/eco_b1.tcl reconnects spares on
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

Run signoff-3 then found two faults of that change on B1 (runs/signoff-3.rst).
The equiv and rtl checks failed on the 31 lane_max_q registers: repair had
copied the last gate of the compare behind high_wins (remap5767, which reads
the same nets), and an inverter behind the copy drove the other arm of the
selects, which the change did not reach. The electrical check failed on a
325 ps slew (limit 320 ps) at the 32 select pins that one spare INVx1 drove.
The change now finds copies of the kept net's driver by their inputs and
moves their loads too, and two inverters share the 32 pins. A trial that
drove the inverted arm's 31 pins from a spare BUFx2 instead left 6 routing
violations and 5 opens after three further passes; moving the copy's
inverter input touches one pin, and the route ends with none after two.

scripts/spare_use.py on the A0 and B1 netlists of commit b7e80f3:

.. code-block:: text

   change amax: 9 of 30 spares, 9 logic gates and 0 flops
   change nonfinite: 12 of 30 spares, 11 logic gates and 1 flop
   SPARE USE PASS: 21 spares used (amax 9, nonfinite 12), no cell added, removed or resized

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
     - 160.7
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

The lane choice gains an AOI21 and an inverter, 92 ps with their wires, by
this script, which times without derates at the typical extraction. The
sign-off command, with 5 % derates at maximum RC, puts the worst of these
paths at -45.5 ps (run signoff-4), where A0 meets timing.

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

The equivalence tool did not decide the B1 netlist against the patched RTL
(make b1-equiv) in four tries of up to 25 minutes: with the stages of the B1
synthesis as hints, with those of A0, with both and the resets named, and
with registers without reset chosen after it. Each ended with no relation
found between the registers, where the same job proves the A0 final netlist
against the A0 RTL in two minutes. The B1 RTL is proved equal to the B1
synthesis netlist, and the sign-off command's equiv check passed on the B1
netlist of commit b7e80f3 (run signoff-4 in runs/signoff-3.rst); its rtl
check was not reached there.
