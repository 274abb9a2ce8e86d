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
     - bench runs stalls (seeds 1 and 2) with the wrapper assertion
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
