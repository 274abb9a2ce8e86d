f0-2: F0 with the back gap and the scan-port budget, signed off
================================================================

Run f0-1's floorplan with the two fixes that its misses called for
(commit c9eeff5): the back of the two accumulator pairs leaves 72 nm
between the macros' wide M4 obstructions (NBU_ACC_BACK_GAP), and F0's
layout constraints time the scan ports in func mode with the south edge's
400 ps, as the sign-off does (constraints/f0_flow.sdc, after A0's). Built in
the working build with ``make f0-place``, ``make f0-timing`` and ``make
f0-final THREADS=8`` from F0's synthesis, then ``signoff run
signoff/nbu_f0.toml -j 6`` (run so-f0-3), ``make own-checks-f0``, ``make
f0`` (views, spare map, picture) and seeds 2 and 3 of the drc check. A
build with the back gap alone was routed with no violation in between; its
sign-off was stopped once f0-1's scan-port miss was understood, and it
decided nothing. Final DEF MD5 e6dc0501...

This layout is not the one that a clean build gives. The release run
(runs/signoff-11.rst) gave global placement another result from the same
synthesis, floorplan, pins and constraints (its repair added 197.165 um2
where this build's added 196.655 um2) and a final DEF with the MD5
0657df75...; every stage before global placement has the same DEF in both.
A second build of F0 through placement from scratch in the working tree,
into a folder of its own, gave the release's placed DEF, not this one's. Why this build's global placement differed was not found. The
figures below are this build's; the release's are in runs/signoff-11.rst.

Placement and global route
--------------------------

The macros stand as in f0-1 but banks 0 and 1, 54 nm further west (bank 0
at x = 99.954 um, bank 1 at 157.248 um); the history pair is unchanged. The
first placement reads 66.7% (outline check; 66.9% planned). Density by
region of the band (scripts/region_density.py), placed and routed:

.. list-table::
   :header-rows: 1

   * - Region (x, um)
     - Rows (um2)
     - Planned
     - Placed
     - Routed
   * - 2.16 to 100.0
     - 4,755
     - 0.66 with the next
     - 0.61
     - 0.64
   * - 100.0 to 177.0
     - 3,742
     - 
     - 0.59
     - 0.63
   * - 177.0 to 204.0, under the history pair
     - 239
     - 
     - 0.40
     - 0.44
   * - 204.0 to 281.2
     - 3,751
     - 0.48
     - 0.57
     - 0.61
   * - band
     - 12,487
     - 0.63
     - 0.59
     - 0.62

Placed timing (make f0-timing, OpenSTA, slow corner, ideal clocks): setup
-21.1 ps on 11 endpoints, hold +21.1 ps. The paths read first:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - a bank's macro to the read register (g_bank[1] rd_out[186] to
       waiting_q[58])
     - +216.3
   * - bank 3's read flag through its 256 AND gates to the read register
       (operand_q[127]), the worst path of the block
     - -21.1
   * - the operand register to the adders
     - +12.3
   * - the replace select to the adders
     - -1.1
   * - the adders to the banks' write registers
     - +560.3

The worst placed paths are the read flag of bank 3, the easternmost bank,
whose 256 AND gates stand beside the read register west of the history
pair (about 90 um from the flag), and the replace select, which fans out to
the four adders' operands. Both were repaired after the clock tree: the
router's timer read setup +22.3 ps in its final report.

Global route: 29 gcell edges over the adjusted capacity by one track each,
with free tracks left on every one (0 edges short of tracks); 28 are
horizontal on M6 and one on M4, all over the east history macro (x = 193 to
202 um, y = 4 to 50 um), where the band's east-west nets cross the pair;
none at the two channel mouths (x = 133 to 157 um and 224 to 248 um). The
tightest area is 97% of what detailed routing can fill, at (193.8, 51.3) to
(196.1, 53.6) um, the back of the two pairs just above the history pair.
Detailed routing ended with 0 violations. No congestion picture was drawn:
the mouths were judged from the global router's list of over-capacity
edges (build/f0/flow/reports/congestion.rpt) and its tightest area, and
neither lies at a mouth.

Signed off
----------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 558 s
   PASS  clocks       16 of 16 items passed, 1076 s
   PASS  power        4 of 4 items passed, 1599 s
   PASS  ir           2 of 2 items passed, 1878 s
   PASS  gatesim      24 of 24 items passed, 2349 s
   PASS  drc          3 of 3 items passed, 2395 s
   PASS  mutants      2 of 2 items passed, 2538 s
   SIGNOFF FAIL nbu_f0 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check fails until a run with --record writes F0's row (the
release run). Figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - F0 (f0-2)
     - E0 (release 1.4)
   * - die
     - 39,780.7 um2 (E0's)
     - 39,780.7 um2
   * - utilization, placed and routed (own outline check)
     - 66.7%, 68.0%
     - 68.1%, 69.4%
   * - setup, SS
     - +33.8 ps (lane 0 to the row reduction's lane sum)
     - +22.7 ps
   * - hold, FF
     - +8.1 ps (ctl_araddr[4] to u_ctl_regs)
     - +7.4 ps
   * - shift setup, SS
     - +4.68 ns
     - +4.71 ns
   * - clock slew
     - 42.6 ps
     - 50.9 ps
   * - static IR drop
     - 0.68%
     - 0.68%
   * - power, sign-off workload
     - 100.82 mW
     - 102.87 mW
   * - coverage, lines and branches
     - 99.8%, 99.7%
     - 99.8%, 99.7%
   * - mutants caught, all and control
     - 100% (30 of 30), 95% (19 of 20)
     - 100%, 95%
   * - SLVT share (own script)
     - 17.40%
     - 18.13%
   * - spares (own script)
     - 2.67%, farthest logic cell 21.5 um
     - 2.62%, 21.2 um

The one surviving control mutant, 93, holds lane 0's clock-gate enable at 1,
which changes power and not function; tests/gating on F0's copy reports
that gate open on every idle edge (tests/cases/gating/f0_lane0_gate_open.patch,
in CI). The uncovered lines and branch are the FP32 adder's flush of an
underflowing sum to signed zero, as in D0 and E0, which tests/adder covers.

Own scripts (make own-checks-f0): 14 of 14 passed, among them the pins and
die against E0 (323 pins), the outline (die 39,781 um2, 66.7% placed), the
clock tree against E0's means (at most 18.3 ps off, clk_ctl at SS), each
memory at least 11.8 ps ahead of its launching registers, the scan shift
(16 chains of 591 to 592 flops), the memory clock count (14 memories
clocked in exactly their enabled cycles) and the accumulator test.

Power by part (scripts/power_table.py on so-f0-3, against run e0-1):

.. list-table::
   :header-rows: 1

   * - Part
     - E0 (mW)
     - F0 (mW)
   * - memory power for IR, added to every memory
     - 80.00
     - 80.00
   * - memory clock pins
     - 4.70
     - 3.56
   * - memory inputs, outputs and leakage
     - 2.49
     - 1.95
   * - lanes
     - 7.07
     - 7.08
   * - clock tree
     - 2.76
     - 2.63
   * - accumulator
     - 2.35
     - 2.13
   * - rest of the logic
     - 3.50
     - 3.47
   * - total
     - 102.87
     - 100.82

F0 takes 2.05 mW less than E0, as the plan expected: the accumulators' four
memories are clocked 1.14 mW less (one access a cycle in pass one against
two), four fewer memories leak 0.5 mW less, and the accumulator logic, with
1,024 fewer read-data flops, 0.22 mW less.

No violation remained, so F0 has no ECO stage.

DRC windows. Seeds 2 and 3 of the drc check alone (``signoff run
signoff/nbu_f0.toml --only drc --seed N -j 3``, each with its own --out) ran
on this GDS, each passing with no marker; scripts/drc_windows.py over the
sign-off run and the two seeds:

.. code-block:: text

   build/so-f0-3: 87 clips, 87 windows, 87 not drawn by the runs before
   build/drc-f0-s2: 87 clips, 87 windows, 46 not drawn by the runs before
   build/drc-f0-s3: 87 clips, 87 windows, 29 not drawn by the runs before
   DRC WINDOWS: 162 of the die's 435 windows (29 x 15, 9.770 x 9.360 um) drawn by 3 runs

The other 273 windows were not run through the deck; the router's own
check over the whole die (own-router-drc in own-checks-f0) found 0
violations.

.. image:: ../doc/images/f0.png
   :alt: F0 run f0-2, routed, with each memory's clock gate and the buffer at
         its clock pin ringed
