eco-1: the B1 change on the routed A0 database
===============================================

The B1 change (doc/respin_b1.rst) was tried on the routed A0 database with
``make b1`` (first at commit 8df6fb0, last at commit 8e8111a): flow/eco_b1.tcl reconnects spares on
6_final.odb, the touched nets are routed again on M2 to M7
(tools/eco_route.tcl), and the flow's final report and GDS merge run on the
result in build/b1/flow.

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
the same nets), and an inverter behind the copy (remap5768) drove the other
arm of the selects, which the change did not reach. The electrical check
failed on a 325 ps slew (limit 320 ps) at the 32 select pins that one spare
INVx1 drove. The change of commit b7e80f3 found copies of the kept net's
driver by their inputs, moved their loads too, and shared the 32 pins between
two inverters. A trial that drove the inverted arm's 31 pins from a spare
BUFx2 instead left 6 routing violations and 5 opens after three further
passes.

Run signoff-4 on b7e80f3 then missed setup by 45.5 ps at SS on 31 lane_max_q
endpoints. The path ran from the compare through the spare AOI21 (56 ps) and
one of the two INVx1, which drove 16 selects and remap5768 (125 ps, 190 ps
slew), into remap5768 (95 ps) and its 31 selects. Since commit 2122b25 a
third spare INVx1 drives remap5768 alone. Its route first left 8 shorts on
M2 and M3, between the new nets and A0 nets beside spare cluster 25, that four
further passes did not clear. The routing step now takes the wires off every
signal net that the violation report names and routes them again with the
change's nets: 15 nets in one round (11 of them A0 nets) and no violation
left. Two runs of the stage gave the same database.

scripts/spare_use.py on the A0 and B1 netlists of commit 8e8111a:

.. code-block:: text

   change amax: 10 of 30 spares, 10 logic gates and 0 flops
   change nonfinite: 12 of 30 spares, 11 logic gates and 1 flop
   SPARE USE PASS: 22 spares used (amax 10, nonfinite 12), no cell added, removed or resized

The spares are in clusters 20, 25 and 26 (the list is build/b1/spare_use.txt
and the map build/b1/spare_map.txt, which gives all 40 clusters and 1,880
spare cells with their places, 22 of them used). The change touches 48 nets,
and the router took 15 more into the last round. Slack of the touched paths
at the slow corner, func mode, with extracted parasitics (make b1-timing),
which times without derates at the typical extraction:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - A0 setup (ps)
     - B1 setup (ps)
     - A0 hold (ps)
     - B1 hold (ps)
   * - lane_max_q (lane choice)
     - 253.1
     - 200.0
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

The sign-off command, with 5 % derates at maximum RC, gives B1 +4.6 ps of
setup at SS in func mode (A0: +24.4 ps) and +8.2 ps of hold at FF, the same
as A0 (runs signoff-5 and signoff-6).

Layers and the frozen check
---------------------------

The base-layer XOR (make b1-xor) of the A0 and B1 GDS is empty over 25
layer and datatype pairs, every device layer, M1 and V0. M1 holds 40 more
shapes in B1, the enclosures of new VIA12s, all inside existing M1 shapes:

.. code-block:: text

   M1       drawing  19/0       1205207    1205247      0     0.000000
   V0       drawing  18/0       5205716    5205716      0     0.000000
   XOR EMPTY: 25 layers of nbu compared, 7 of them absent from both

The sign-off command's frozen check on nbu_b1 gives cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 705 (the
router also moves wires of neighbours), and passes placement, base_layers,
clock_tree, pins, outline, ports and V0. Its M1 item fails with 508 changes,
each a new or moved VIA12 (on the spare pins and on the nets that the router
moved), which that check counts as M1. The item stands in signoff/pending as
a tool row, with the XOR in its place.

Equivalence
-----------

The equivalence tool did not decide the B1 netlist against the patched RTL
in one job (four tries of up to 25 minutes on commit b7e80f3, with the
stages of the B1 synthesis as hints, with those of A0, with both and the
resets named, and with registers without reset chosen after it): each ended
with no relation found between the registers. make b1-equiv now proves it in
two steps, each ending EQUIVALENT in under two minutes: the patched RTL
against its synthesis, with that synthesis's register hints, and the
synthesis against the routed B1 netlist, in which the NONFINITE spare flop
(spare_26_sdfhx1_1) carries the name of its RTL register
(u_ctl_regs.nonfinite_q). Both compare with scan_en at 0 and without the scan
outputs. With one OR2 of the change drawn as an AND2 in the compared copy,
the second proof ended INCONCLUSIVE (exit 2) and the target failed. The
sign-off command's equiv and rtl checks pass on B1.
