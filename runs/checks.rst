Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and seen to
fail, as listed here. The bad inputs in tests/cases/ are kept there; the
others were made for that run and removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - model/test_model.py
     - the model broken in one place for each of its 16 checks (round half
       up, a wrong flush threshold, the wrong zero sign, a wrong subnormal
       exponent, a single partial sum, a history of depth 17, and others)
     - each target check failed
   * - model/gen_cases.py, its check of each case
     - the same breakages, one per case
     - all 6 failed
   * - tests/unit/run.sh
     - RTL_DIR set to a copy of rtl/ whose multiplier rounds half up and
       whose largest E4M3 code is 0x7F
     - fp32, lane and quant tests failed, exit 1
   * - tb/nbu_tb.sv
     - 22 faults planted in a behavioural stand-in of the block before the
       RTL existed, and 54 hand-made mutants of a copy of the RTL
     - all 22 caught; 43 of 54 caught (the others listed in tb/README.rst)
   * - scripts/check_constraints.tcl
     - func.sdc without the dx output delays; a port renamed
       row_tready_typo
     - "34 unconstrained endpoints", exit 1; "matches nothing", exit 1
   * - scripts/check_layout.tcl
     - a database with a macro moved 15.001 um and unfixed, and one NAND2
       with VDD disconnected
     - 4 failures (not fixed, off grid, overlap, VDD not on a POWER net),
       exit 1
   * - scripts/check_floorplan.py
     - a DEF with one macro turned from MX to R0 and row_tvalid moved to the
       north edge, with MAX_ROUTING_LAYER = M9 in the settings
     - 5 failures, exit 1
   * - equivalence target
     - a compared copy of the netlist with an undriven net
     - refused, exit 3
   * - tests/gating/run.sh
     - tests/cases/gating/lane_gate_open.patch, the lane clock-gate enable
       held at 1 (the surviving mutant 92)
     - both lane gates passed every idle edge (166 of 166 after the last
       beat, 1,033 of 1,033 before the first row), exit 1
   * - tests/sram_access/run.sh
     - tests/cases/sram_access: a row-buffer read that ignores the read
       request (mutants 20 and 102 of the sign-off draw), a read-late flag
       set on writes (mutant 18), a row buffer that strobes every bank for
       one word, and a renamed bank
     - caught on all four row-buffer banks (read strobe with no read request
       of the unit), on all eight accumulator banks (read-late flag after a
       write strobe), on all four banks (one of 4 banks strobed for 1 read
       word); the renamed bank "cannot judge", exit 1
   * - tests/unit_b1/run.sh
     - tests/cases/unit_b1: 8 patches of the B1 quantizer, each dropping one
       qualification (the four-lane final and pair choices, the two-lane
       choice, the amax update, the flag's valid term and its decode), and
       the A0 RTL in place of the B1 copy
     - each patch failed the build whose logic it changes (7,970 to 262,197
       mismatches), exit 1; the A0 RTL "cannot run", exit 1
   * - make b1-equiv, its second proof
     - the compared copy of the B1 netlist with one OR2 of the change drawn
       as an AND2
     - INCONCLUSIVE (exit 2), the target failed
   * - scripts/gds_xor.py
     - a copy of the A0 GDS with one 18 x 300 nm M1 bar added
       (tests/cases/xor); a missing file, a missing top cell and a missing
       layer map
     - "XOR NOT EMPTY: M1 drawing 19/0", exit 1; "XOR FAILED", exit 2;
       with every layer listed (release 1.1) the bar again gave "XOR NOT
       EMPTY: M1 drawing 19/0" and "MASKS CHANGED: none", exit 1
   * - scripts/wiring_check.py (make b1-wiring)
     - tests/cases/wiring_check: a signal net moved without a reason, a
       clock net moved (with and without a reason given), a supply net
       changed, a moved-list entry for a net that did not move, one without
       a reason, and a DEF cut before the end of its NETS section
     - each of the 7 "WIRING FAIL", exit 1 (tests/wiring_check/run.sh,
       in CI); the good change and a listed move pass
   * - flow/eco_route.tcl
     - its first run, which took the copy's output net5665, left with its
       driver alone, for a net without wires
     - "the change is not routed clean" (FLW-0072), the stage failed; a
       net with one pin now needs no wire
   * - scripts/def_splice.py
     - a net list with one name that the patched DEF does not have
     - "DEF SPLICE FAIL: no_such_net: not a net of ...", exit 1
   * - own-router-drc (tools/router_drc.tcl)
     - make router-drc-bad: a copy of the routed A0 database with one
       flop moved by one site after routing
       (tests/cases/router_drc/shift_cell.tcl)
     - "ROUTER DRC: 29 violations", the bad-input target passes only then
   * - tests/gating/run.sh --source build/b1/src
     - tests/cases/gating/b1_amax_gate_open.patch (the amax gate held
       open, its register enabled by amax_update)
     - the gate reported in both runs, exit 0 of the --mutant run
   * - tests/sram_access/run.sh, its one-cycle read and write rule
     - tests/cases/sram_access/row_buf_read_on_write.patch, on the A0 and
       the B1 copy
     - "read and write requested in one cycle" on four banks in both runs
   * - scripts/drc_windows.py
     - a run folder with no window clips
     - "DRC WINDOWS FAIL: ... holds no drc/window*.gds", exit 1
   * - scripts/liberty_delta.py
     - the B1 slow Liberty with the pin dx_tvalid renamed
     - "LIBERTY DELTA FAIL: 2 pins or arcs differ in kind", exit 1
   * - tests/mutant_b1_27/run.sh
     - tests/cases/mutant_b1_27/bad_center_a_zero_high.patch (the zero
       flag of operand a held at 1 on the lanes' centering adders)
     - NOT-EQUIVALENT in 2 minutes, exit 1
   * - scripts/lef_compare.py
     - the B1 LEF with one VDD rectangle moved by 10 nm
     - "LEF DIFFERENT: VDD", exit 1
   * - scripts/spare_map.py
     - tests/cases/spare_map: a DEF without spares, a cut DEF, and a used
       list that names a cell that is not a spare
     - exit 1, exit 2, exit 1
   * - scripts/spare_use.py
     - tests/cases/spare_use: an added cell, 31 gates in one change, a used
       spare driving a net not named eco_
     - "FAIL added eco_amax_buffer", "FAIL change amax uses 31 spares",
       "FAIL ... not one eco_ net", exit 1 each
   * - scripts/reset_known.py, through the four-state reset simulation
     - the chains of commit 5df1525, which ended on flops without reset
     - the simulation read 12 of 16 scan_out unknown, exit 1 (signoff-2)
   * - B1 bench (eco/b1_bench.patch)
     - the A0 RTL, and five faults put into copies of the B1 RTL (a clear
       that wins over an event, an unqualified lane choice, NONFINITE under
       enable bit 0, a control reset that clears NONFINITE, NaN not
       detected)
     - A0: formats, registers, nonfinite and nonfinite_reset failed; each
       fault caught by nonfinite or nonfinite_reset
   * - scripts/pin_die_check.py (tests/pin_die/run.sh)
     - tests/cases/pin_die: a pin moved by one track, on another layer,
       0.024 um wider, left out, the die one row taller, a macro moved by a
       site, a file cut inside PINS, a pin without its y coordinate
     - "PIN DIE CHECK: FAIL ..." with exit 1 on the first six, exit 2 on
       the last two; other net names on the scan_out pins pass
   * - tests/adder/run.sh
     - tests/cases/adder/ties_away.patch, sticky_dropped.patch
     - "ADDER: FAIL 272 of 4217" and "ADDER: FAIL 76 of 4217"
   * - tests/c0_row_reduce/run.sh
     - tests/cases/c0_row_reduce/odd_partial_held.patch (the bypass of
       partial 1 lost on odd steps)
     - "ROW REDUCE LOCKSTEP: FAIL 1762 of 54115 cycles differ"
   * - tests/c0_stream_out/run.sh
     - tests/cases/c0_stream_out/skid_lost.patch (the skid's beat lost),
       reset_data_held.patch (survivor 24 of C0's mutant draw)
     - "STREAM OUT LOCKSTEP: FAIL 57924 errors ...", "FAIL 61 errors in
       302111 cycles"
   * - scripts/clock_tree_report.py --reference
     - tests/cases/clock_tree/means_late.txt (A0's means plus 40 ps),
       against A0's own database
     - "clock tree: FAIL ... mean insertion at most 40.0 ps from the
       reference's", exit 1
   * - scripts/check_floorplan.py, chain trace
     - C0's placed DEF of commit 9747ada, whose repair put a clock
       inverter into scan chain 10
     - "FAIL chain 10 runs from scan_in[10] to scan_out[10] through 452
       flops" in CI; a real miss of the check, mended in 1be1454
   * - scripts/view_period_check.py (make view-period-bad)
     - tests/cases/view_period: clk's minimum period at 1,031.8 ps, no
       minimum period on clk_ctl, a file cut off inside the clk_ctl pin;
       also the release 1.2 views of A0 and C0
     - exit 1 on each; within_period.lib passes
   * - scripts/clock_tree_report.py --macro-lead
     - tests/cases/clock_tree/late_memory_clock.py: D0's DEF and SPEF with
       one memory's clock buffer moved onto a late leaf; and the d0-3
       layout itself
     - "clock tree: FAIL ... memory lead at least -54.8 ps", exit 1; on
       d0-3 the history banks at -3.1 ps (a real miss, mended in d0-4)
   * - scripts/macro_clock_count.py (make own-macro-clock)
     - A0's routed netlist, whose memories are clocked on every edge; and
       D0's routed netlist with one memory wired past its gate
       (tests/cases/macro_clock/past_gate.py, make macro-clock-bad)
     - "macro clock count: FAIL ... 18 of 18 macros clocked in cycles
       without ce_in" and "... 1 of 18 ...", exit 1 each
   * - tests/gating/run.sh on D0
     - tests/cases/gating/d0_macro_gate_open.patch (every accumulator
       bank's memory gate held open)
     - the eight gates reported in both runs
   * - scripts/pin_order_check.py (make e0-pins-bad)
     - copies of E0's placed DEF made by tests/cases/pin_order/bad_pins.py:
       row_tdata[0] and row_tdata[1] swapped on the west edge, and
       dx_tvalid moved from the east edge to the west edge
     - "pin order: FAIL ... west edge out of A0's order" and "... 1 pins
       left the east edge", exit 1 each; in CI
   * - scripts/check_floorplan.py and scripts/outline_check.py with E0's
       bounds
     - E0's own first placement on A0's 35 um spare grid
     - "FAIL every cell within 25 um of one of 32 spare clusters; 2 are
       not", exit 1 (a real miss, mended by the 30 um grid before e0-1)
   * - tests/f0_accumulator/run.sh (F0's accumulator)
     - tests/cases/f0_accumulator/write_two_late.patch: two registers
       before the write, so that the write of word w meets the read of
       w + 4 in its bank
     - "F0 ACCUMULATOR: PASS ... is caught in 6 of 6 runs, full_speed: 4080
       wrapper assertion errors", the test's --mutant verdict; in CI
   * - tests/sram_access/run.sh on F0
     - tests/cases/sram_access/f0_acc_read_on_write.patch (a bank read in
       the cycle of its write)
     - "read and write requested in one cycle: u_grad_acc.g_bank[0..3]
       1536 cycles each" in both runs; in CI
   * - tests/gating/run.sh on F0
     - tests/cases/gating/f0_macro_gate_open.patch (the four accumulator
       banks' memory gates held open), and f0_lane0_gate_open.patch (the
       function check's surviving control mutant 93, lane 0's gate enable
       stuck at 1)
     - "4 of 206 gates" and "1 of 206 gates ... g_lane[0].u_lane.u_gate"
       in both runs; in CI
   * - scripts/pin_die_check.py --no-macros (make f0-pins-bad)
     - copies of F0's DEF with one south pin a track east and with the die
       one row taller
     - "PIN DIE CHECK: FAIL 1 difference from the base (die 0, pins 1,
       macros not compared)" and "(die 1, pins 0, ...)", exit 1 each; in CI
   * - scripts/check_floorplan.py --memories f0 (make floorplan-f0-bad)
     - copies of F0's placed DEF with the history pair at E0's place, on a
       channel mouth, and with bank 3 upright (tests/cases/floorplan_f0)
     - "FAIL ... the four accumulators form two facing pairs back to back"
       and the history rules, exit 1 each
   * - scripts/macro_clock_count.py --memories f0 (make macro-clock-bad-f0)
     - F0's routed netlist with one memory wired past its gate
     - "macro clock count: FAIL ... 1 of 14 macros clocked in cycles
       without ce_in", exit 1
   * - scripts/clock_tree_report.py --reference with E0's means
     - tests/cases/clock_tree_f0/e0_means_late.txt, E0's means plus 40 ps,
       against E0's own layout
     - each of the four means 40.0 ps off, exit 1
   * - tests/f0_lanes/run.sh (F0's lane counts)
     - E0's copy of the RTL, whose accumulator elaborates at LANES = 4
     - "LANES = 4 elaborated (exit 0) or stopped without the message" and
       "F0 LANES: FAIL", exit 1; in CI

   * - tests/ports/run.sh (formats at the port, drain interlock at the
       port, turnaround under dw back-pressure)
     - the RTL of commit 71f1eaa, before the port rules (its B1, C0, D0 and
       F0 copies too), without the drain probe; and, on the RTL of commit
       e0ad63a, the four patches of tests/cases/ports
     - 71f1eaa: formats_write fails with 1,024 dx and 4,008 dw beats of row
       B changed, turnaround_stop with 342 cycles, turnaround_quarter with
       42, random dw at 25% with 43 and 64 ("PORTS: FAIL 5 of 9"); the
       patches: formats_at_pop and take_gate_open fail formats_write (the
       latter "caught in 1 of 9 runs (formats_write)"), no_port_interlock
       and drain_not_owed fail all nine runs at the drain probe ("row B data
       beat 0 accepted with tile A's drain not started"); in CI
   * - tests/tile_gap/run.sh (a tile's formats when its first data beat
       comes some cycles after the header on an idle block)
     - the RTL of commit d391f33 (release 1.6), and, on the RTL of commit
       868d1b1, tests/cases/tile_gap/formats_from_register.patch
     - both: gap_5 to gap_100 fail, gap_0 to gap_4 pass ("TILE_GAP: FAIL 12
       of 17 failed"; with the patch "caught in 12 of 17 runs"); in each
       failing run all nine tiles differ from the model (9,213 of 9,216 dx
       and 32,264 of 36,864 dw beats), tile 0 and tile 8, after a core
       reset, exactly as in format 0; in CI
