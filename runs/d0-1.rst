d0-1: where A0's power goes
===========================

A0 as released in 1.2, before any D0 change. The release 1.2 commit (89b7958)
was built in a fresh checkout with ``make final views b1 c0 THREADS=6``. Its
final DEFs have the MD5 sums of release 1.1 and 1.2 (A0 395df5e7..., B1
e59921e8...). The sign-off command's power check then ran alone
(``signoff run signoff/nbu.toml --only power -j 2 --out build/so-power-a0``),
and ``scripts/power_table.py`` tabulated its power/instances.tsv, its
activity file and the memories' Liberty:

.. code-block:: text

   python3 scripts/power_table.py --run build/so-power-a0 --limits signoff/nbu.limits.toml \
       --netlist build/flow/6_final.v

The check gave 148.26 mW on the sign-off workload (29,058 ns, typical corner,
every pin annotated).

By part, against the plan
-------------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Plan (mW)
     - d0-1 (mW)
   * - memory power of the requirements, added to every memory
     - 80.0
     - 80.00
   * - memory clock pins, 18 memories clocked on every edge (1.000 edges a ns)
     - 48.4
     - 48.42
   * - memory leakage
     - 2.3
     - 2.32
   * - memory input pins
     - about 0.6
     - 0.43
   * - memory outputs (the rest of the memories' internal and switching power)
     - (in the inputs' 0.6)
     - 0.15
   * - logic, clock tree included
     - about 17
     - 16.95
   * - total
     - 148.3
     - 148.26

The clock pins are priced at the Liberty's 1.345 pJ for each rising and for
each falling transition, times the activity that the check annotated on each
pin. The input pins are priced the same way at 0.013 pJ a transition. What the
memory's internal and switching power leaves is given as its outputs. The
plan's 0.6 mW for the inputs held the outputs too. It is corrected in the
specification (section Low-power stepping D0) to 0.43 mW on the inputs and
0.15 mW on the outputs. Every other figure of the plan stands.

By memory
---------

Every memory's clock pin takes 2.690 mW, since it sees every edge. The inputs
take 0.008 mW on each gamma bank, 0.026 on each row-buffer bank, 0.036 on each
accumulator bank and nothing measurable on the two history banks.

By unit
-------

Cells that synthesis or the layout named without their unit are counted in
the unit that their outputs reach.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - mW
   * - lanes (g_lane, both)
     - 20,666
     - 7.64
   * - clock tree (buffers and the memories' clock buffers)
     - 598
     - 3.13
   * - accumulator (u_grad_acc)
     - 13,267
     - 2.65
   * - row reduction (u_row_reduce)
     - 7,708
     - 1.66
   * - sequencer (u_seq)
     - 1,704
     - 0.55
   * - every other unit, spares and unread nets
     - 
     - 1.32

By cell class, the logic's 16.95 mW are 6.27 mW in registers and latches
(5.52 internal, most of it at their clock pins), 10.56 mW in combinational
cells and buffers (the clock tree's 3.13 mW included), and 0.13 mW in the 199
clock gates. The logic's leakage at the typical corner is 0.11 mW.

What it points to
-----------------

- The memory clock pins are the only large part that moves: gating them is
  the lever, worth up to 48.4 mW less what the accesses need.
- In the lanes, the lane's own gate is open in 85% of the cycles (its steps
  fill the pipeline that long), and half of those steps are of the other
  pass: the stages that only pass two reads (t3, the delayed t1 and dx) are
  clocked through pass one, and the two stages that only pass one reads
  (the pass-one outputs of df and g) through pass two.
- In the accumulator, the four dgamma and dbeta adders (292 registers) are
  on the free-running clock, though they add only while a group passes
  them in pass one.
- Threshold-voltage recovery can gain little: the logic's leakage at the
  typical corner is 0.11 mW, so no recovery step was written.

Not run here: the whole sign-off of this build (the release 1.2 sign-off,
run signoff-8, holds it).
