f0-1: first F0 floorplan, placed, routed and signed off
=======================================================

The first floorplan of the memory derivative F0, as the specification gives
it (section Memory derivative F0): E0's die, pins and north-west columns,
the four 256x256 as two facing pairs over 24 um channels flush with the east
core edge, the history pair under the back of the two pairs, placement
density 0.70, no channel row open to cells, spares on E0's 30 um grid, F0's
netlist and constraints, and D0's clock steps with E0's settings. Built at
commit 5491e3d in the working build with ``make f0-place``, ``make
f0-timing`` (OpenSTA, slow corner), ``make f0-grt`` and ``make f0-final
THREADS=10``, then ``signoff run signoff/nbu_f0.toml -j 6`` on a copy of the
routed files. A trial placement with the same settings and netlist came
before the region table was written into the specification; it was removed
and the placement below rebuilt from the floorplan after it.

Placement
---------

The first placement reads 66.3% (cells and macros over the core; the plan
was 66.9%). Cells per region of the band (y = 2.16 to 50.92 um), read from
the placed DEF by scripts/region_density.py, against the plan:

.. list-table::
   :header-rows: 1

   * - Region (x, um)
     - Rows (um2)
     - Planned density
     - Placed
   * - 2.16 to 100.0
     - 4,755
     - 0.66 together with the next
     - 0.61
   * - 100.0 to 177.0
     - 3,742
     - 
     - 0.60
   * - 177.0 to 204.0, the strip under the history pair
     - 239
     - 
     - 0.35
   * - 204.0 to 281.2
     - 3,751
     - 0.48
     - 0.57
   * - band
     - 12,487
     - 0.63
     - 0.59

The accumulator logic spread east more than planned: the west part reads
0.60 to 0.61 and the east 0.57. The band holds 7,350 um2 of the 7,688 um2 of
standard cells; the rest stand in the gap between the row-buffer column and
bank 0 and at the channel mouths.

Placed timing, slow corner, F0's sign-off constraints with the scan flops,
clock gates, derates and uncertainty, ideal clocks (make f0-timing): setup
+2.3 ps, hold +21.2 ps, no endpoint failing. The paths read first
(flow/f0_paths.txt):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - a bank's macro through the AND and the four-bank OR to the read
       register (u_grad_acc.g_bank[1] rd_out[251] to waiting_q[123])
     - +162.5
   * - a bank's read flag through its 256 AND gates to the read register
       (g_bank[0] read_late_q to waiting_q[40])
     - +37.7
   * - the operand register to the adders (operand_q[58] to u_dbeta_add)
     - +35.2
   * - the replace select to the adders (stage_replace_q[3] to
       u_dbeta_add sum_q[27]), the worst path of the block
     - +2.3
   * - the adders to the banks' write registers
     - +517.7

The macro's clock-to-output arc reads 239.8 ps, the Liberty view's 218 ps
with the memories' 10% derate, so the 256x256 is in F0's derate list. The
half select stands in front of the operand register and the path from the
operand register to the adders has no multiplexer but the replace select,
which was E0's. The early run of the sign-off command (make f0-early) passed
lock, placement, exceptions, constrained and sdc; the placed netlist is
equivalent to F0's RTL (make f0-equiv).

Clock tree and global route
---------------------------

The clock step hung each of the 14 memory gates ahead of its launching
registers (every memory led by 20 ps or more on placement estimates). Global
route (make f0-grt):

- overflow: 12 gcell edges over the adjusted capacity by one track each,
  every one with free tracks left (0 edges short of tracks), all
  horizontal on M6 over the east history macro (x = 193 to 202 um,
  y = 25 to 49 um), where the band's east-west nets cross the pair above
  its obstructions; none at the two mouths;
- tightest area 98% of what detailed routing can fill, at (221.2, 124.3)
  to (223.4, 126.5) um, the west edge of the mouth of banks 2 and 3;
- timing after repair (router's timer): setup +17.3 ps.

With no edge short of tracks and timing met, detailed routing was started.

Routed and signed off
---------------------

Detailed routing left one violation after its rounds: metal spacing on M4
from (190.55, 52.92) to (190.62, 136.92) um, the back of the two pairs. The
M4 obstructions of the 256x256 are wide metal, which needs 72 nm to other
metal (the kit's spacing table), and E0's back gap of 48 nm, snapped to the
sites, left 68 nm between banks 1 and 2 (E0's 256x128 pairs were left 74
nm). The router's final report read setup +25.1 ps.

The sign-off command on these files:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 518 s
           fail output_setup/func/SS: -0.019553 ns (at least 0), u_grad_acc.g_bank[1].u_bank.read_late_q$_DFF_P_/QN to scan_out[13]; 1 of 159 endpoints miss, by 0.01955 ns in all
   SIGNOFF FAIL nbu_f0 (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The end of scan chain 13 is the read flag of bank 1, whose Q also drives
the 256 AND gates of the bank's read data; its scan_out leaves from a leaf
of that buffer tree, and in func mode the sign-off gives the scan ports the
south edge's 400 ps budget, which A0's layout constraints do not hold them
to. C0 met the same miss with constraints of its own (constraints/c0_flow.sdc).
The record check fails until a run with --record writes F0's row. Every
other check passed: power 100.59 mW, IR drop 0.68%, hold +6.4 ps at FF,
clock slew 46.2 ps, coverage 99.77% of lines and 99.72% of branches, 30 of
30 mutants caught and 19 of 20 control mutants (the survivor, 93, holds a
lane's clock-gate enable at 1), the DRC deck clean on the 87 of 435 windows
it drew.

Both misses have their cause, and run f0-2 takes a fix for each.

.. image:: ../doc/images/f0-1.png
   :alt: F0 run f0-1, routed: the north-west columns, the four 256x256 as two
         facing pairs, the history pair under their back, the band in the
         south
