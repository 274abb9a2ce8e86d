Respin B1 implementation
========================

B1 is built from the routed A0 database by a metal-only change. The RTL and
bench changes are patches in eco/ (b1_rtl.patch, b1_bench.patch) that make
applies to a copy in build/b1/src. The change itself is flow/eco_b1.tcl,
which reconnects spare cells of the A0 spare clusters and takes the wires
off the nets whose connections change. flow/eco_route.tcl routes those nets
alone, on M2 to M5, with every other wire of A0 held where it is (section
Routing of the change). No cell is added, moved or resized, and no wire of
the clock tree, the supply grid or any other A0 net moves. The
specification (section Respin B1) and the interface specification (section
NONFINITE (B1)) give the behaviour.

A0 structure
------------

Four nets of A0 are kept through synthesis for this change, and the held
amax is cleared after its tile's value is taken (specification, section
Quantizer).

.. list-table::
   :header-rows: 1

   * - Net
     - Function in A0
     - B1 change
   * - u_quant.g_max_two.high_wins
     - lane 1 magnitude larger than lane 0, the select of the lane maximum
     - qualified by the two lanes' non-finite flags
   * - u_quant.amax_take
     - a valid lane maximum larger than the held amax, the enable of the
       amax clock gate
     - qualified by the non-finite flag of the lane maximum
   * - u_quant.g_lane[i].u_quantize.special
     - the exponent field of lane i's dx is all ones, read by the
       quantizer's NaN and infinity classes
     - the lane's non-finite flag
   * - u_ctl_regs.status_read
     - the read pipeline's address is STATUS
     - selects NONFINITE into bit 2 of the read value

A0's layout keeps these nets too: the floorplan hook flow/spares.tcl marks
them dont_touch, since repair otherwise folds a flag into the inverter
behind it (lane 0's special net, in a first layout of A0 after the port
rules of the row ingress). It also holds the change's endpoints, the amax
clock gate's enable and amax_valid and the lane maximum registers, to 120
and 160 ps of setup uncertainty in place of 30 (constraints/flow.sdc), the
cost of the change's spare gates about 20 um away on the spare grid as the
router's timer gave it in that layout (90 and 130 ps; make b1-timing).
Both apply only to a netlist without B1's NONFINITE register, that is to
A0.

Every register of the netlist drives only its inverted output (QN). The
register record of synthesis gives, for each register bit that the change
reads, the instance, its output pin and the polarity, and every one of them
stores its value, so QN is the inverted bit and the data pins of irq_q and
core_value_q[2] carry the true next value. The flag of the registered lane
maximum, whose exponent is not decoded in A0, is formed from inverted bits
as NOR3, NOR3 and NOR2 into a NAND3, whose output (nf_max_n) is low for a
non-finite value.

A first trial of the change formed the lanes' flags in the same way from the
lane output registers. Their 16 inverted bits then had to reach spare
clusters in the densest part of the logic band, and the router left 65 to
124 violations there after repeated passes. Reading the quantizer's exponent
decode instead (the special nets) removes those wires.

Change 1: amax skips non-finite dx
----------------------------------

The lane choice becomes (high_wins and not special1) or special0, built as
an inverter on special1, AOI21 and three inverters. Repair after synthesis
copied the last gate of the compare (its copy reads the same nets), and an
inverter behind the copy drives the other arm of 31 selects. The new choice
therefore takes over the loads of high_wins and of the copy, 32 pins: the 31
direct selects are shared between two inverters, west and east half, since
one INVx1 gave them a slew over the limit (run signoff-3), and the inverter
behind the copy has a spare INVx1 of its own. Sharing one of the two with
that inverter left setup at -45.5 ps (run signoff-4): 125 ps in the shared
INVx1 and 95 ps in the inverter behind it, from a 190 ps slew.
An AND2 of amax_take and nf_max_n takes over the
loads of amax_take, ahead of its OR with the clear. The clear therefore still
opens the amax clock gate after a tile whose last beat was non-finite.

The cases of the A0 structure work out as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - B1 outcome on this structure
   * - (a) both lanes non-finite on a tile's first beat
     - the choice takes lane 1, the registered maximum is non-finite and
       the gate stays closed, so the held amax keeps the zero of its clear
   * - (b) a tile with every dx non-finite
     - no beat updates the held amax, which ends at the zero of its clear
       (after a core reset too, since the reset clears it)
   * - (c) lane 1 non-finite, lane 0 finite and larger than the held amax
     - the choice takes lane 0, whose magnitude updates the held amax
   * - (d) NONFINITE set, cleared by W1C at either clk_ctl phase, ctl_irq
     - see change 2; the clear is the core-domain status_clear_q pulse, so
       the clk_ctl phase of the write does not matter

Change 2: NONFINITE
-------------------

A spare flip-flop on clk (free running, scan-stitched in A0) holds NONFINITE.
Its next value is ((NONFINITE and not (status_clear_q and w_data_q[2])) or
event) and not reset, where event is valid[10] and pass[10] of lane 0 (the
quantizer's input valid) and either lane's special flag. The read value's bit 2
becomes its A0 value or (NONFINITE and status_read), and the interrupt
register's input becomes its A0 value or (NONFINITE and IRQ_ENABLE[1] and
not control reset).

Gate count
----------

.. list-table::
   :header-rows: 1

   * - Change
     - Gates by cell
     - Total
   * - 1, amax
     - INVx1 4, NOR3x1 2, NOR2x1 1, NAND3x1 1, AOI21x1 1, AND2x2 1
     - 10
   * - 2, NONFINITE
     - NOR2x1 6, NOR3x1 2, OR2x2 2, INVx1 1, and one SDFHx1
     - 11 and a flop

scripts/spare_use.py counts the spares of each change from the
A0 and B1 netlists and names each one. The spares taken, their places and the
timing before and after are in the run record of the change (runs/).

Routing of the change
---------------------

The router's incremental mode, which release 1.0 used, routes the touched
nets but also moves neighbouring wires and clock trunks to make way; it
changed the wiring of 660 A0 nets outside the change, 27 of them clock nets.
B1 is therefore routed in three steps, each a script of make b1-eco:

1. flow/eco_b1.tcl edits the routed A0 database, takes the wires off the
   48 nets whose connections change (the 22 new nets, and the 26 A0 nets
   that gain or lose pins: the nets that the change reads or moves loads
   from, and the tie nets of the three spare clusters whose inputs it
   takes), lists them, and writes the patched DEF.
2. flow/eco_route.tcl reads that DEF with the library's LEFs in a scratch
   session. Every other net that has wires becomes a special net whose
   segments, patches and vias are special wires of the same shapes, so the
   router takes them as fixed metal of their nets. Global and detailed
   routing then see only the 48 nets, and route them on M2 to M5 with vias
   kept inside the M1 pins. The step fails if any violation is left or if a
   net with two pins or more has no wire.
3. scripts/def_splice.py takes the wiring of the 48 nets from the scratch
   DEF into the patched DEF, and fails if their connections differ or if
   any other line would change. flow/def_to_odb.tcl makes the B1 database
   from the spliced DEF, and the flow's final report and GDS merge follow.

The 48 nets are the change's own. The tie nets lose pins and are routed
anew whole, since their A0 wire to a taken spare input would touch the new
net there. Routing on M2 to M5 keeps the V6 and M7 masks and everything
above them as in A0; V5 and M6 change only where A0 wiring of the
rerouted nets is gone (2 V5 and 3 M6 shapes fewer, run signoff-14). make b1-wiring compares every net of the
two DEFs and fails on any change of a clock or supply net and on any other
A0 net that moved without a reason in flow/eco_moved_nets.txt, which names
none. The figures are in runs/eco-2.rst.

Verification
------------

The B1 bench runs (eco/b1_bench.patch) and the model's B1 cases check the
change at the ports, and tests/unit_b1 checks the B1 quantizer alone at two
and four lanes. The clock-gate activity and memory access tests
(tests/gating, tests/sram_access) run on the B1 copy as on A0, since B1
changes the enable of the amax clock gate; a B1 bad input that holds that
gate open is caught. CI runs the B1 bench through the sign-off command. make b1-equiv proves the B1 netlist equal to the patched RTL
in two steps: the patched RTL against its own synthesis, and that synthesis
against the routed B1 netlist. In the second step the NONFINITE spare flop
carries the name of its RTL register (u_ctl_regs.nonfinite_q), which the
change writes into build/b1/flow/reports/eco_registers.txt.
