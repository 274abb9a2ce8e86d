Design review
=============

The plan was reviewed against the requirements before design work started,
by reading only. The reviews worked concrete cases through the plan and kept
only faults that they could show. A second reading of the plan against the
requirements added cases S1 to S4. Every case was corrected in the
specification before the RTL was written. The last column names the
testbench run (tb/README.rst) or flow run (runs/) that covers the case, and
whether that run exists yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-cycle TILE_DONE pulse on an even core edge falls between two
       clk_ctl edges, so the status bit never sets. Back-to-back rows keep
       every tile end on the same phase.
     - high
     - Core events set sticky bits in the core domain, read as a level.
       Control strobes last two core cycles and act on the first.
     - bench run registers (events and W1C at both phases)
   * - R2
     - With ten words in flight, one idle cycle puts the read of word 8 in
       the cycle that writes word 0, both in bank 0.
     - high
     - Fewer than eight words in flight at LANES = 2, pairing at 1, bank
       map at 4, and a wrapper assertion.
     - bench runs stalls (seeds 1 and 2) with the wrapper assertion. The
       sign-off command draws its mutants from the RTL without its
       assertions, so there the assertion catches none. Without assertions
       the collision is covered by the memory access test
       (tests/sram_access), whose monitor is bound from outside the RTL and
       reports a read and a write requested in one cycle; its bad input
       row_buf_read_on_write.patch is caught in both runs, on the A0 and the
       B1 copy. A collision that drops a read the bench also sees in the
       data, since the write wins in the wrapper
   * - R3
     - With scan_en held at 1, OpenSTA passes no edge through the ICGs, so
       shift hold is never repaired.
     - high
     - The flow times one constraint file with scan_en free. Shift sign-off
       also leaves scan_en free (see S1).
     - shift-mode slack at the fast corner in runs signoff-1 and signoff-2:
       hold +9.1 ps, setup +4.74 ns (runs/signoff-1.rst)
   * - R4
     - An all-zero first tile leaves the history maximum at zero, and the
       next-scale formula has no answer. Tiny maxima need exponents above
       127.
     - high
     - A zero maximum keeps the scale, and the exponent is clamped to the
       FP32 range, in specification, model and RTL alike.
     - bench run scale
   * - R5
     - A clock pin at the far end of an 84 um channel gives about 72 ps of
       slew and 85 ps of insertion.
     - high
     - Macros flipped so that clock and control pins are at the channel
       mouth.
     - macro orientation in the floorplan check; clock slew and insertion
       in runs signoff-1 and signoff-2: clock slew 46.7 ps (at most 60),
       insertion 211.7 ps mean at SS (runs/signoff-1.rst)
   * - R6
     - The partial that a lane sum joins depends on stream gaps, so S1
       differs with timing.
     - medium
     - The partial is chosen by the step number and held without input.
     - bench runs stalls, compared bit for bit
   * - R7
     - A gamma load right after a tile's last row overwrites words before
       pass two reads them.
     - medium
     - Gamma beats taken during pass two, each written only to a word
       already read.
     - bench run gamma_reload
   * - R8
     - A handshake completes at the edge that resets its domain, so a beat
       or a write is lost without a response.
     - medium
     - Every ready and valid output gated by the registered reset after its
       output register.
     - bench runs core_reset and ctl_reset, with a check at every edge
   * - R9
     - At LANES = 4 the drain takes twice as long as a row, so tile
       boundaries cost about 2,000 cycles.
     - medium
     - LANES = 4 only if the cell count calls for it, with the shortfall
       stated.
     - first synthesis count and the LANES choice (runs/)
   * - R10
     - Hold cells for 1,780 macro inputs are missing from the budgets, and
       spares fall below 2% of the routed area.
     - medium
     - Macro clock pins balanced to be no later than the launching
       registers, hold cells budgeted, spares sized on the expected routed
       area.
     - cell growth after placement (runs/); spare share on the final
       database, 2.67% of the cell area (runs/signoff-1.rst)
   * - R11
     - About 3.3 W/mm2 in the macro row may drop more than 3% from point
       feeds.
     - medium
     - Feed points stated as an integration requirement, static IR on the
       first floorplan.
     - IR run on the first floorplan (runs/)
   * - S1
     - Sign-off shift mode with scan_en held at 1 leaves the scan paths of
       every gated flop without a clock, so a hold miss between two gated
       flops passes both modes.
     - high
     - Shift sign-off leaves scan_en free so that clocks pass the ICGs.
     - shift-mode slack in runs signoff-1 and signoff-2: setup and hold
       met at every corner with 10,438 clk port registers timed in shift
       (runs/signoff-1.rst)
   * - S2
     - A control reset alone in mid-tile can change the formats of the
       later rows if the format table lives in the control domain.
     - medium
     - The context table is in the core domain, reset only by rst_n, and
       formats are taken once per tile.
     - bench run ctl_reset
   * - S3
     - After a core reset in mid-row the rest of the row either hangs the
       stream or is taken as a new row.
     - medium
     - Data beats with no header held are accepted and discarded.
     - bench run core_reset, with the master left running
   * - S4
     - The scale applied to a finished tile cannot be read back, because
       the tile-end update replaces it.
     - medium
     - LAST_CONTEXT and LAST_SCALE, set with TILE_DONE. CTX_SCALE is the
       scale for the next tile.
     - bench runs scale, history and registers

Review of A0 as the base of B1
------------------------------

Once A0 had passed sign-off, its routed result was read against the B1
change before the A0 masks go out, since nothing under V1 can change after
that. Cases F1 to F8 came from that reading. P1 to P6 came from a review of
the B1 plan (Respin B1 implementation) by reading, with the requirements
and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - On the A0 structure a tile's first beat loads the lane maximum. When
       both lanes are non-finite there, B1 must start from zero, and forcing
       31 bits to zero alone exceeds 30 gates. Lane 1 NaN with lane 0 finite
       and larger than the held value loses the finite value in the lane
       choice. After a core reset the held amax had no reset value.
     - high
     - A0 clears the held amax after the scaling unit has taken it and at
       core reset, so the update is a plain compare. The lane choice, the
       update, each lane's exponent decode and the STATUS read select are
       kept nets. B1 then needs 9 and 11 spare gates (Respin B1
       implementation).
     - B1 bench runs (eco/b1_bench.patch); equivalence of the B1 netlist
       with the patched RTL; the B1 run record (runs/)
   * - F2
     - No change had been tried on the routed A0 database, so it was not
       shown that spares can be reached above V0 with M1 unchanged.
     - high
     - The change is a scripted stage on the A0 database (flow/eco_b1.tcl),
       and the two GDS are compared by XOR over the device layers, M1 and V0.
     - XOR of A0 and B1 GDS (scripts/gds_xor.py); frozen check of nbu_b1
   * - F3
     - 12 of 16 scan_out were unknown after reset in func mode, because
       their chains ended on data flops without reset.
     - medium
     - Each chain ends on a flop that both resets clear, from a
       three-valued simulation of the netlist (scripts/reset_known.py).
     - own four-state reset simulation (make own-xcheck)
   * - F4
     - A lane clock gate whose enable is stuck at 1 changes power only, so
       no test saw it (surviving mutant 92).
     - medium
     - A monitor of every clock gate in idle windows of the RTL runs.
     - tests/gating (make own-gating, in CI), with the stuck gate as its bad
       input
   * - F5
     - Two else-branches behind clock gates were not reached.
     - low
     - Excluded from coverage with the reason that only scan_en = 1 reaches
       them.
     - coverage check of the sign-off run
   * - F6
     - The integration notes said M8 and M9 were left to the chip top,
       while the block draws them and its M9 straps are its pins, and they
       gave the IR feed points only by reference.
     - low
     - The notes state what the top connects to and both feed assumptions.
     - doc/integration.rst
   * - F7
     - The routing in the README picture hid the floorplan.
     - low
     - The picture shows macros, the logic band, spare clusters and pin
       edges, with the routing left out.
     - doc/images/layout.png (make image)
   * - F8
     - The sign-off run of record was rebuilt from the clock tree in an
       existing build folder.
     - medium
     - make signoff from a clean checkout with an empty build folder.
     - the clean sign-off run in runs/
   * - P1
     - If A0 had signal wires on M1, taking out the wires of a touched net
       would change M1, and nothing under V1 can change after A0.
     - high
     - A0 routes signals on M2 and above only (M1 wire length 0 in the
       route), and the change routes on M2 to M5 with vias kept inside the
       M1 pins.
     - XOR of A0 and B1 GDS over M1 and V0
   * - P2
     - An AND2 on the amax clock gate's enable would also block the clear
       after a tile whose last beat was non-finite, and the next tile
       would start from the old amax.
     - medium
     - The AND2 takes over the loads of amax_take, ahead of its OR with the
       clear, and the B1 RTL keeps amax_take as in A0 with a separate
       qualified update.
     - equivalence of the B1 netlist with the patched RTL; B1 bench run of
       a non-finite last beat followed by a finite tile
   * - P3
     - The gates assume that every tapped register stores its value and
       drives its inverse on QN. A register that stores the complement
       would turn the flags and the OR terms upside down.
     - medium
     - The register record of synthesis gives the polarity of every tapped
       register; all store their value.
     - equivalence of the B1 netlist with the patched RTL; B1 gate-level
       bench runs of the sign-off command
   * - P4
     - The plan named no sign-off configuration for B1.
     - low
     - signoff/nbu_b1.toml with the locked limits, a frozen table and goals
       of zero cells added, moved or resized.
     - sign-off run of nbu_b1
   * - P5
     - The four-lane form of the lane reduction was left unqualified in the
       B1 RTL.
     - low
     - The B1 patch qualifies it too. The build has two lanes.
     - tests/unit_b1 simulates the B1 quantizer at two and at four lanes;
       the four-lane form is not synthesized or laid out
   * - P6
     - A beat held at the quantizer input would set NONFINITE again after
       a clear.
     - low
     - None needed. A beat is at the quantizer input for one cycle only,
       since the lane clock gate is open while any lane stage is valid.
     - B1 bench run of a clear while non-finite beats stream
   * - P7
     - The new lane choice is driven by one spare INVx1 into 32 select pins,
       and a spare cannot be resized.
     - medium
     - Two inverters share the loads, west and east half.
     - electrical check of nbu_b1: 325 ps slew over the 320 ps limit in
       signoff-3 with one inverter; the run with two is in runs/eco-1.rst
   * - P8
     - A kept net holds its value but not its fan-out: repair copied the
       compare's last gate behind high_wins, and an inverter behind the
       copy drove the other arm of the 31 selects, so B1 qualified only one
       arm and lane_max_q took wrong values on a non-finite lane.
     - high
     - The change finds copies of the kept net's driver by their inputs and
       moves their loads as well.
     - equiv and rtl checks of nbu_b1: 31 lane_max_q registers differed in
       signoff-3, none after the fix (runs/signoff-3.rst)

Review of release 1.0
---------------------

A reading of the release 1.0 build, from a make signoff in a clean
checkout, found H1 to H6. A0 stays as released; H1 changes only how B1 is
routed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - B1 rewired 660 A0 nets that the change does not touch, 27 of them
       clock nets: the router's incremental mode moves neighbours and clock
       trunks. Every mask from M2 to M7 changed.
     - high
     - The change's 48 nets are routed in a scratch session in which every
       other net is held as special wires (flow/eco_route.tcl), on M2 to M5,
       and spliced into the patched DEF (scripts/def_splice.py).
     - make b1-wiring (scripts/wiring_check.py) on every net of the A0 and
       B1 DEFs, with bad inputs in tests/cases/wiring_check; the XOR of
       every layer (make b1-xor); runs/eco-2.rst
   * - H2
     - B1 changes the enable of the amax clock gate, but the clock-gate and
       memory access tests ran on the A0 RTL only.
     - medium
     - Both tests take --source and run on the B1 copy too, in CI and in
       make own-checks-b1.
     - CI steps gating_b1 and sram_access_b1; bad input
       tests/cases/gating/b1_amax_gate_open.patch
   * - H3
     - The B1 bench ran only in a full make signoff, so a change that broke
       it was found late.
     - low
     - CI runs the sign-off command's design and bench checks on B1.
     - CI step bench_b1
   * - H4
     - The statement on the wrappers' single-port assertion was not exact:
       the sign-off command's bench fails a run on a failed assertion, but
       it draws mutants from the RTL without assertions.
     - low
     - README and row R2 say so, and name what covers the collision
       without assertions.
     - row R2; tests/cases/sram_access/row_buf_read_on_write.patch
   * - H5
     - Mutant 27 of the B1 draw survives, and its equivalence in context
       rested on a reading of the RTL.
     - low
     - An equivalence proof of the mutated copy against the unmutated one
       from reset was tried.
     - tests/mutant_b1_27: two runs ended undecided (23 and 16 minutes),
       and a bad case was found different; the mutant stays listed
   * - H6
     - The DRC figure of the README rested on the 105 of 522 windows that
       the sign-off command's deck runs, which the README did not say.
     - low
     - Further runs of the drc check with other seeds, a count of the
       windows drawn (scripts/drc_windows.py), and the router's own count
       over the whole die (make own-router-drc).
     - runs/signoff-7.rst: 192 of 522 windows over three seeds, no
       marker; own-router-drc in the own checks of A0 and B1 (0 and 0),
       with its bad input make router-drc-bad

Review of the C0 speed grade
----------------------------

The plan's section on the C0 speed grade was read against the requirements
by a reviewer who had no part in it. Its cases are numbered S1 to S4 within
this table, apart from the A0 plan's S rows above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A lane sum joins partial i mod 2 every cycle, so each partial's FP32
       add with its select has two periods, about 1,530 ps after OCV
       against 1,940 ps in A0. A third stage or partial changes the sums,
       and useful skew gains nothing around the loop.
     - high
     - The loop was read first in the first C0 placement: -56.4 ps over its
       two cycles, of which the operand select's decode was part. The
       select is now decoded a cycle early and registered, and the adder
       is unchanged.
     - runs c0-1 and c0-2; tests/c0_row_reduce (lockstep with A0's row
       reduction); tests/adder (217 directed rounding and cancellation
       cases and 4,000 random pairs against the model) on the C0 copy; the
       bench on C0
   * - S2
     - With the read-to-write distance at 7, a drain word whose two beat
       cycles meet a write and then a read has no free cycle, unless the
       drain starts only after the last row's last write.
     - low
     - None to the rule. C0 adds no stage to the read-modify-write path,
       and the drain still starts from the accumulator's own last write.
     - the bench's stall runs on C0 with the wrappers' single-port
       assertion; tests/sram_access on the C0 copy
   * - S3
     - If dw_tready only reached a register, beat n would be sent twice or
       lost. dx likewise at half rate.
     - medium
     - dx_tready and dw_tready drive only the load enables of the output
       register and a one-entry skid register, as hold multiplexers.
       Upstream stalls follow the skid's registered fill state. In c0-1
       dw_tready still reached clock-gate enables and met by 3.8 ps.
     - tests/c0_stream_out (lockstep with A0's modules, random ready,
       resets in mid-stream); the bench's stall runs on C0; the port
       budgets in C0's sign-off
   * - S4
     - The chip top's tree is balanced to A0's insertion. C0 40 ps later
       passes its own 350 ps limit but sends its outputs 40 ps late at the
       top; earlier, the top's hold loses as much at the fast corner.
     - medium
     - C0's mean register insertion stays within 30 ps of A0's at the slow
       and fast corners, checked by the own clock-tree script with A0's
       means as its reference; the integration notes give both.
     - make own-clock-tree in own-checks-c0; bad reference
       tests/cases/clock_tree/means_late.txt

Review of the D0 low-power stepping
-----------------------------------

The plan's section on the D0 stepping was read against the requirements by
a reviewer who had no part in it. Its cases are numbered P1 and P2 within
this table, apart from the B1 review's P rows above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A first target of 60 mW took all 131.3 mW of memory power as
       clocked. The power check adds the requirements' 80 mW of memory
       power whatever the activity, so gating the clock pins leaves D0 near
       105 mW. Holding the memory inputs saves nothing, since A0 loads the
       address and write data only on an access.
     - high
     - The target is 110 mW, with A0's baseline stated by its parts and
       the input lever struck. A0's table was read before any change: 80.0
       fixed, 48.4 on the clock pins, 2.3 leakage, 0.43 inputs, 0.15
       outputs, 17.0 logic.
     - run d0-1 (A0's power by part, memory and unit); runs d0-2 and d0-3;
       the power goal of D0's sign-off
   * - P2
     - One ICGx2 on a 25 fF memory clock pin gives about 120 ps of slew and
       115 ps of delay at SS, so the memory would be clocked after its
       launching registers. A0's clock steps also take every memory pin
       off its net and hang it on a free-running net, which would clock
       every D0 memory past its gate.
     - high
     - Each gate drives its pin through a BUFx8 clock buffer beside the
       pin and is hung on the tree where the memory leads its launchers by
       at least 15 ps at both corners on placement estimates (10.6 ps at
       least once routed, run d0-4). D0 has its own copy of the clock
       steps; A0's, B1's and C0's are unchanged.
     - the sign-off clock slew and hold on D0; the own clock-tree script
       with A0's means and each memory's lead over its launchers
       (own-checks-d0); the count of each memory's clock edges against its
       enabled cycles on the final netlist (own-macro-clock), with A0's
       netlist and a rewired D0 netlist as bad inputs

Review of the E0 area derivative
--------------------------------

The plan's section on the E0 area derivative was reviewed against the
requirements; the review gave cases Q1 to Q3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - In the core of 279.018 x 136.08 um the band under the macro row is
       about 49 um high. Where A0 has the history pair (under the back of
       accumulator pairs 0 and 1, x = 131 to 158 um) it would take 42 um
       of that and cut the band into a west bay of about 6,500 um2, which
       the lanes, row reductions, ingress and sequencer would fill to
       about 79% beside 1,646 memory pins, joined to the rest by a strip
       of 6 um.
     - high
     - The pair stands under the back of accumulator pairs 2 and 3
       (x = 224.3 to 247.0 um), beside the scaling unit, covering no
       channel mouth; the bay west of it is 220 um wide. The region table
       in the specification (section Area derivative E0) gives the lanes'
       region 8,291 um2 of rows at 0.61 before the first placement.
     - the region table in the specification; run e0-1 (first placement,
       its picture and density by region, global route congestion)
   * - Q2
     - The band holds about 12,450 um2 of rows for 8,336 um2 of cells. At
       A0's placement density of 0.60 the cells would need 13,900 um2, so
       placement would push cells into the channel mouths that the memory
       pins need.
     - medium
     - E0 places at 0.70 (11,900 um2, 96% of the band) and opens no
       channel row to cells from placement (NBU_CHANNEL_OPEN = 0), both
       derived in the specification from the region table.
     - flow/e0_config.mk and the specification; run e0-1 (global route
       overflow and its places, at the channel mouths and in the band)
   * - Q3
     - The draft took 68% of 25,900 um2 as a core of 38,088 um2, which at
       2.05:1 with the 2.16 um margin gives a die of 39,904 um2, over the
       goal, and the row's width as 276.6 um where site snapping gives
       273.2 um.
     - low
     - The outline is 279.018 x 136.08 um of core and 283.338 x 140.40 um
       of die (39,781 um2, 68.2% at the first placement); the channels
       stay 12 um, since an 8 um mouth has about 487 tracks for 534 to 556
       pins.
     - the outline check of E0 (make own-outline in own-checks-e0: die,
       aspect, utilization at placement and after routing) and the
       floorplan check in make e0-flow-checks; the die_area_um2 goal of
       E0's sign-off

Review of release 1.3
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Only A0's layout picture was committed, so a reader saw neither
       D0's memory clock gates and buffers nor any other level's
       floorplan.
     - low
     - make d0-image and make e0-image draw each level's routed layout
       with every memory's clock gate and the buffer at its pin marked;
       doc/images/d0.png and doc/images/e0.png stand beside A0's
       layout.png, and the README shows E0's beside A0's.
     - the committed pictures, made by make image, d0-image and e0-image

Review of the F0 memory derivative
----------------------------------

The plan's section on the F0 memory derivative was reviewed against the
requirements; the review gave cases T1 to T3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At LANES = 2 the read of word w is requested when its first half
       arrives. Through E0's wrapper registers, the macro, the wrappers'
       read registers and E0's read register the data reach the adders four
       cycles later, and the whole-word write comes at cycle 7, the bound
       that the read of word w + 4 at cycle 8 sets. One register added in
       closure on that path would make every word's write meet that read.
     - medium
     - The specification states the four-bank map, the schedule and the
       rule with its proof for every gap and dw stall (section Memory
       derivative F0). The stage is bought back in the RTL before layout:
       the 256x256 wrapper has no read data register, and the
       accumulator's one read register takes the four banks' gated data,
       so the write comes 5 cycles after the second half, at least 2 cycles
       before the next read of its bank. The half select stands in front of
       the operand register, off the adders' path.
     - the wrapper's single-port assertion in every bench run on F0's RTL,
       the stall runs included (the sign-off bench and gate-level runs);
       tests/f0_accumulator (second halves held back 0 to 13 cycles, dw
       stalled at every offset of the bank rotation, the next tile's
       replace right behind the drain), which fails on a write two cycles
       late; placed timing of the paths by name in runs f0-1 and f0-2
   * - T2
     - The constraint files derate the memories through get_lib_cells on
       A0's three names, so the 256x256 would be timed at 5% through
       placement and routing, and the own constraint check, which flags
       only a query that matches nothing, would pass.
     - medium
     - F0 has its own constraint files, made by make from A0's
       (build/f0/constraints), with fakeram7_256x256 in place of
       fakeram_256x128 in the derate list; F0's synthesis, layout, checks,
       views and sign-off configuration read them. The specification calls
       the 256x256's figures typical-view estimates.
     - make f0-sdc, which fails unless exactly the memory list changed; the
       sign-off command's sdc and constrained checks with --early on F0's
       first placement (make f0-early, in CI); the macro's clock-to-output
       arc at 239.8 ps (218 ps with the 10% derate) in the placed timing of
       run f0-1
   * - T3
     - With the accumulators flush with the east core edge, four macros
       facing one way put a channel mouth beside every back, and mirrored
       ones put the mouths about 169 um apart on the read multiplexer;
       E0's history place would lie on a mouth in every option.
     - low
     - The first floorplan is two facing pairs over 24 um channels with the
       history pair under their back (flow/f0_macros.tcl; x = 179.23 to
       201.95 um), and the region table and spare grid were written into
       the specification before the first placement.
     - the region table in the specification; runs f0-1 and f0-2 with
       their pictures, density by region and overflow (none at the two
       mouths; the over-capacity edges lie over the history pair); the
       floorplan check's F0 rules and its bad inputs (make
       floorplan-f0-bad); the spare check on F0

