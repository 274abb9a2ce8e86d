Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and seen to
fail, as listed here. The bad inputs were made for that run and removed.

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
