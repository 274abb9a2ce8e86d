signoff-1: first whole sign-off run on the routed block
=======================================================

What was run
------------

``signoff run signoff/nbu.toml -j 8 --record`` (signoff 1.6d), both modes
(func, shift) at SS, TT and FF, on build/flow/final.def and final.gds as
``make final`` builds them from commit d3e3f92 (whose later comment-only
change to flow/post_cts.tcl does not alter the layout). It wrote
runs/signoff.csv. The structure check was then run again alone
(``--only structure``) with the [[allow]] entries of commit 5df1525 added.

An earlier run on the same layout before the fix in post_cts.tcl failed rtl,
structure, crossings, equiv, power, ir, gatesim and parasitics: ten delay
buffers of the memory clocks had the names of their own output nets, which
the netlist reader refuses. The nets were renamed and the layout rebuilt from
the clock tree on.

Result
------

27 checks passed; structure failed on the scan lockup latch and on 30 inputs
that the interface leaves unread (address bits [1:0], ctl_wstrb, row_tlast
and ctl_wdata bits that hold no register bit). Both are listed under
[[allow]] in signoff/nbu.toml with the interface's reason, and the rerun of
structure passed 7 of 7.

Excerpt of the report::

  PASS  slack        36 of 36 items passed
    setup/func/SS : 0.046749 ns, u_grad_acc.read_word_q[0][27] to ...u_dgamma_add.sum_q[27]/D
    hold/func/FF  : 0.009137 ns, scan_in[6] to u_scale.g_history[1].u_bank.address_q[3]/SI
    setup/shift/SS: 4.7383 ns;  hold/shift/FF: 0.009137 ns
  PASS  clocks       16 of 16 items passed
    latency clk 211.7 ps (SS), clk_ctl 211.0 ps; skew 42.0 ps; clock slew 46.7 ps (at most 60)
  PASS  ir           drop VDD 1.089 % (7.62 mV), VSS 1.004 % (at most 3)
  PASS  power        148.8 mW on test=workload, func, TT (131.3 mW in the memories)
  PASS  routing      0 opens, 0 shorts, 0 violations, 0 nets above M7; 537,613 um of wire
  PASS  drc          258 rules, 0 judged violations
  PASS  lvs          7 of 7;  PASS equiv 10486 of 10486 registers
  PASS  gatesim      22 of 22 (synthesised and final netlists, four start values)
  PASS  coverage     lines 100 % (862), branches 99.4 % (354 of 356)
  PASS  mutants      2 of 2; survivor 92 (lane clock-gate enable stuck at 1)
  figures: bench_row_cycles=4112 bench_turnaround_cycles=29 synth_cells=48312
           die_area_um2=49754 core_area_um2=47794 cell_area_um2=8566.3 power_mw=148.79
           setup_slack_ns=0.046749 hold_slack_ns=0.009137 timed_endpoints=56386

Own scripts on the same layout (``make own-checks``)
----------------------------------------------------

Run on the routed layout of the earlier run, whose cells and wires are the
same but for the ten renamed nets:

- scan shift through every chain: PASS, 16 chains of 660 to 661 flops,
  10,571 flops.
- clock tree: PASS, insertion clk at most 229.9 ps and clk_ctl 215.7 ps
  (slow), skew at most 61.6 ps over every sink, memory clock pins included.
- SLVT share: PASS, 22.48 % of cells (at most 32 %).
- spares: PASS, 2.67 % of the cell area, every logic cell within 24.4 um
  of a cluster.
- outline: PASS, 54.2 % utilization placed, 55.1 % final, core 1.60:1.
- four-state reset simulation: FAIL. 12 of the 16 scan_out outputs are
  unknown after reset in func mode, since their chains end on data flops
  without reset. Listed in signoff/pending; no other output is unknown.

What remains open
-----------------

- The four-state miss above.
- Mutant 92 survives: the lane clock gate's enable stuck at 1 changes no
  port, only power.
- Two else-branches behind clock gates are not reached (nbu_scale.sv line
  313, nbu_seq.sv line 462).

signoff-2: the whole run of make signoff
----------------------------------------

``make signoff`` on commit 5df1525 rebuilt the layout from the clock tree on
(flow/post_cts.tcl had changed by a comment) and ran ``signoff run
signoff/nbu.toml -j 8`` and ``make own-checks``. The command ended in
``SIGNOFF PASS nbu: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``; record compared the figures with runs/signoff.csv and
passed, so the rebuilt layout's figures equal those above within 2%. The own
scripts gave the same results as above: 5 of 6 pass, the four-state reset
simulation fails on scan_out (bits unknown after reset 0111011111010111).
