Bukhara-NBU specification
=========================

Bukhara-NBU is the layer-normalization backward unit of the FP8 training
accelerator. One instance serves each vector cluster, and the die has 32 of
them. For every row of N = 4,096 elements it receives the activations x and
the upstream gradients dy in FP8, the saved mean and reciprocal standard
deviation (rstd) of the forward pass, and the per-column gamma in BF16. It
returns the input gradient dx in FP8 and accumulates the per-column gradients
of gamma and beta over a tile of rows, which it drains in FP32 at the end of
the tile.

The block is one flat level, ``nbu``, implemented in ASAP7 and closed at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Ports, registers and the
outcome of every conflict on a shared resource are given in the interface
specification (doc/interface.rst). This document gives the arithmetic, the
schedule, the units, clocking and the physical plan.

Arithmetic
----------

With xhat = (x - mean) * rstd and g = dy * gamma, the block computes for each
row

.. code-block:: text

   S1 = sum(g)          S2 = sum(g * xhat)
   dx[j] = rstd * g[j] - (xhat[j] * c2 + c1)
   c1 = rstd * (S1 / N)   c2 = rstd * (S2 / N)

and for each column j over the rows of a tile

.. code-block:: text

   dgamma[j] += dy[j] * xhat[j]      dbeta[j] += dy[j]

Every operation is one of the primitives below, applied in exactly the order
written. The reference model (model/) implements the same primitives, and
every dx and dw beat is compared bit for bit.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Format
     - Bias
     - Largest finite
     - Smallest normal
     - Subnormal step
     - Infinity
     - NaN
   * - E4M3
     - 7
     - 448 (0x7E)
     - 2^-6
     - 2^-9
     - none
     - S.1111.111
   * - E5M2
     - 15
     - 57,344 (0x7B)
     - 2^-14
     - 2^-16
     - S.11111.00
     - S.11111.xx, xx not 00
   * - BF16
     - 127
     - as FP32
     - 2^-126
     - flushed
     - as FP32
     - as FP32

Widening. An FP8 code is converted to FP32 exactly, subnormals included.
Infinity keeps its sign. Every NaN code becomes the canonical NaN 0x7FC00000.
A BF16 value becomes the FP32 word with the BF16 bits in [31:16] and zeros
below, after which a subnormal is flushed as an operand (see below). Each
context selects E4M3 or E5M2 separately for x, dy and dx.

FP32 primitives. add(a, b) and mul(a, b) follow IEEE 754 binary32 with round
to nearest even, with these rules:

* An operand whose exponent field is 0 is taken as zero of its own sign.
* The exact result is rounded to 24 significant bits with an unbounded
  exponent range. If the rounded magnitude is below 2^-126, the result is
  zero with the sign of the exact result. If it is 2^128 or more, the result
  is infinity of that sign.
* Any NaN operand, infinity minus infinity and zero times infinity give the
  canonical NaN 0x7FC00000.
* An exact zero sum is +0, except that (-0) + (-0) is -0. A product's sign is
  the exclusive OR of the operands' signs, zeros included.
* sub(a, b) is add(a, b with its sign bit inverted), NaN included.

No operation is fused. Division by N is mul(S, 2^-12), which is exact unless
the result is flushed.

Pass one
~~~~~~~~

For element j of a row, with the formats and mean and rstd of that row:

.. code-block:: text

   xf = widen(x[j])        df = widen(dy[j])       gm = widen(gamma[j])
   d = sub(xf, mean)       xhat = mul(d, rstd)     g = mul(df, gm)
   gx = mul(g, xhat)       pw = mul(df, xhat)

pw and df update the column's accumulators (Gradient accumulator). g and gx
feed the row sums.

Row sums
~~~~~~~~

The elements of a row enter the lanes in steps. Step s (0 to 4,096/LANES - 1)
carries elements s * LANES + l to lane l. The lane sum of step s is

* LANES = 1: v[s]
* LANES = 2: add(v[2s], v[2s+1])
* LANES = 4: add(add(v[4s], v[4s+1]), add(v[4s+2], v[4s+3]))

Two partial sums are kept. The lane sum of step s goes to partial s mod 2. The
first lane sum of each partial is taken as it is (it is not added to zero),
and each later one is added as add(partial, lane sum). The row sum is
add(P0, P1). The partial is chosen by the step number, never by the cycle, so
gaps in the stream cannot change the result. S1 is the row sum of g and S2
the row sum of gx.

For example, with lane sums L0 = 1, L1 = L2 = 2^-24 and L3 = 0, P0 =
add(1, 2^-24) = 1 and P1 = add(2^-24, 0) = 2^-24, so the row sum is
add(1, 2^-24) = 1.0 (0x3F800000). Pairing the two small values first would
give 0x3F800001.

The coefficients are

.. code-block:: text

   c1 = mul(rstd, mul(S1, 2^-12))      c2 = mul(rstd, mul(S2, 2^-12))

Pass two
~~~~~~~~

The row is read back from the row buffer, xhat and g are formed again exactly
as in pass one, and

.. code-block:: text

   t1 = mul(rstd, g)       t2 = mul(xhat, c2)      t3 = add(t2, c1)
   dx = sub(t1, t3)

Quantizer
~~~~~~~~~

Each dx is multiplied by the scale of the tile's context, v = mul(dx, scale),
where the scale is a power of two 2^e with e from -126 to 127. v is then
converted to the context's dx format:

* NaN gives 0x7F (E4M3) or 0x7E (E5M2).
* Otherwise v is rounded to nearest even on the format's grid, with the
  subnormal step below the smallest normal exponent and no upper bound on the
  exponent. If the rounded magnitude is larger than the largest finite value,
  or v is infinite, the result is the largest finite value with v's sign, and
  the tile has saturated. A zero, and a nonzero v that rounds to zero, give
  the zero code of v's sign.

Rounding before the saturation test matters at the top of the range. In E4M3,
v = 464 is a tie between 448 and 480 and rounds to 448, with no saturation.
In E5M2, v = 61,440 is a tie between 57,344 and 65,536 and rounds to 65,536,
which saturates.

The quantizer also keeps the running amax of the tile, the largest |dx| of
the tile before scaling. Magnitudes are compared as the 31-bit integers
dx[30:0], so an infinity or a NaN is larger than every finite value and is
held. Each cycle the magnitudes of the lanes' dx are reduced to one lane
maximum, which is registered, and the held amax is updated from it in a
single cycle. The held amax is cleared to zero by a core reset and in the
cycle after the scaling unit has taken a tile's amax, so every tile starts
from zero and a beat can only raise the held value. The update is then a
plain compare, which the B1 respin qualifies (see Respin B1). The next tile's
first beat comes at least one pass one after that clear, which an assertion
in the quantizer checks.

Scaling unit
~~~~~~~~~~~~

Each of the 32 contexts has a 16-entry amax history, a write pointer and a
scale. At the end of a tile of context c:

1. The tile's amax is written to history entry ptr[c], and ptr[c] advances by
   one modulo 16.
2. h is the largest of the 16 entries, compared as 31-bit integers.
3. If h is zero, the scale of context c is unchanged. Otherwise, with
   E = h[30:23] - 127 and emax = 8 for E4M3 or 15 for E5M2 (the dx format of
   the tile), the next exponent is e = emax - E, less one if h[22:0] is larger
   than 0x600000. e is clamped to -126 to 127 and the scale becomes 2^e. (Since
   h[30:23] is at most 255, e is never below -120, and only the upper clamp
   can act.)

This is the largest power of two for which h times the scale stays within the
format's largest finite value, 1.75 * 2^emax. Examples: h = 0.5 in E4M3 gives
2^9 = 512; h = 448 gives 1.0; h = 449 gives 0.5. Because the history holds
bit patterns, an infinite amax or the canonical NaN (exponent field 255,
mantissa at most 0x600000) gives e = emax - 128, 2^-120 for E4M3 and 2^-113
for E5M2. A zero history maximum keeps the scale,
which covers a tile whose dx are all zero.

After a core reset every scale is 1.0, every format is E4M3, every pointer is
zero and every history entry is zero.

Tiles and contexts
~~~~~~~~~~~~~~~~~~

A tile is a run of rows that ends with a row whose header has the last-row
bit set. The context of a tile is the one named by the header of its first
row; the context field of its later headers is ignored. The tile's three
formats are taken from the context table when the first data beat of its
first row is accepted at the port, and its scale when pass two of its first
row issues its first read. A control write that acts in the core cycle in
which that beat is accepted (the cycle that ends at the clk edge of the
handshake) is seen by the tile; one that acts in a later cycle is not. The
ingress tracks the rows and tiles of the stream at its port for this, by the
rules of the row stream, so the formats do not depend on how long the beat
waits before pass one takes it. Both are held
until the tile ends. The scale is taken that late so that the update from the
previous tile of the same context, which completes about 40 cycles after that
tile's last dx, is always seen. A control write to a context's formats or
scale therefore applies from the next tile that takes them, and the tile-end
update of a context replaces any scale written earlier in that tile, unless
the history maximum is zero, which leaves the written scale.

The first row of a tile writes its products into the accumulators without
reading them (replace). Later rows add to them. After a core reset the next
row starts a new tile.

Sizing parameter
----------------

``LANES`` sets the number of lanes: 1, 2 or 4. Every element passes through a
lane twice, so throughput is LANES/2 elements a cycle. The build uses
LANES = 2, chosen at the first synthesis (runs/ keeps the count). At
LANES = 1 the throughput requirement is missed, so 1 serves size studies
only. At LANES = 4 the drain, which moves one column a cycle, takes about
4,096 cycles a tile while a row takes about 2,060, so a tile boundary costs
about 2,000 cycles and the throughput of two elements a cycle holds only
within a tile.

Row schedule
------------

A row is one header beat and 1,024 data beats. Pass one accepts a data beat
every 4/LANES cycles, writes it to the row buffer and feeds its elements to
the lanes. When the last pass-one element has left the lanes and the row sums
are formed, pass two reads the row back at the same rate. Pass one of the
next row starts when the last element of pass two has entered the lanes, so
the row buffer, which holds exactly one row, is overwritten only at words that
pass two has already read. The header of the next row and its first two data
beats may be taken during pass two, into a second header register and the
ingress's two holding registers (its skid entries), because
a beat's kind is known only once it is taken. The
next row's pass one starts five cycles after the last pass-two step has
entered the lanes, because the lanes read the row's mean, rstd and formats
up to their fourth stage.

Budget at LANES = 2, from the cycle the last pass-one beat is accepted:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - beat split, last element into its lane
     - 2
   * - widen, xhat, g * xhat (add 2, multiply 2, multiply 2)
     - 6
   * - lane sum
     - 2
   * - last partial add
     - 2
   * - partial combine
     - 2
   * - S / N and the coefficients
     - 4
   * - pass two, from the coefficients to dx (multiply 2, add 2, add 2)
     - 6
   * - quantize
     - 2
   * - pack first beat, output register
     - 2
   * - first dx beat valid
     - 28

The requirement is at most 40 cycles (the figure turnaround_cycles). Pass two
starts its row-buffer reads so that its first elements reach the coefficient
stage no earlier than the coefficients. The row period is then about
2,048 + 30 + 2,048 cycles against the limit of 4,160 (the figure
row_cycles). The adders and multipliers take two cycles each.

Gamma
-----

A gamma load is 1,024 gamma beats that write gamma for columns 0 to 4,095 in
order, four BF16 values a beat. Loads are sent between tiles, and a load that
follows the last row of a tile is taken during that row's pass two. Beat k is
written only to a word that pass two has already read, in a cycle in which
the store is free, so the last row of the tile uses the old gamma and the next
tile the new. A gamma beat that arrives while no pass two is running is taken
at stream rate. The load pointer counts gamma beats modulo 1,024 and is zeroed
by a core reset, so a load cut by a reset is sent again from column 0. The
gamma store is not cleared by reset and must be loaded before the first row.

Gradient accumulator
--------------------

A 128-bit word holds dgamma and dbeta of two columns: bits [31:0] dgamma of
column 2w, [63:32] dbeta of column 2w, [95:64] dgamma of column 2w+1 and
[127:96] dbeta of column 2w+1. Word w lies in bank w mod 8 at address w / 8.
Pass one updates LANES columns a cycle. At LANES = 2 it reads one word and
writes one word every cycle. Fewer than eight words are in flight between read
and write, so a read never meets a write in its bank, whatever the gaps in the
stream. At LANES = 1 the two columns of a word are paired before the word is
read. At LANES = 4 a cycle's two reads and two writes fall in four different
banks. An assertion in the memory wrapper checks that no bank is asked to read
and write in one cycle.

The update of column j is dgamma = add(dgamma, pw) and dbeta = add(dbeta, df).
The first row of a tile writes pw and df themselves.

The drain reads each word once and sends one column a dw beat, from column 0
to 4,095. It starts when pass one of the tile's last row has written its last
word, and runs through that row's pass two, during which the accumulators are
otherwise idle. It goes on into the first row of the next tile, whose replace
of word w waits until word w has been drained. The ingress holds that wait at
its port: it does not accept data beat b of the row before the drain has read
words 2b and 2b + 1 (between the last data beat of a tile and the start of
its drain, before the drain has started), so no accepted beat waits for the
drain, and the turnaround does not depend on dw. The sequencer keeps its own
interlock on the replace. The drain reads a word in
whichever of its two beat cycles does not meet a write to its bank. With
dw_tready held high and LANES = 2 the drain stays ahead of the replace and a
tile boundary costs no cycles. When dw is throttled, the row stream is
throttled in turn.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Source
   * - core
     - ``clk``
     - 1.0 ns
     - cluster clock
   * - control
     - ``clk_ctl``
     - 2.0 ns
     - divided from clk at the chip top

clk_ctl is generated from clk by a division by two at the chip top. Its
rising edges coincide with every other rising edge of clk at the block
boundary. The constraints define it as a clock generated from clk at the
clk_ctl port, so both are timed together, paths between them have one core
period and nothing is asynchronous. There are no synchronizers.

A core event that the control domain must see (TILE_DONE, SATURATED) sets a
sticky bit in the core domain, which the control domain reads as a level, so
an event at either phase of clk_ctl is seen. A control-domain strobe (a
register write, a write-one-to-clear) lasts one clk_ctl cycle, that is two
core cycles, and the core acts on its first cycle only.

Both resets are synchronous and active low. ``rst_n`` resets the core domain
and ``ctl_rst_n`` the control domain. Each is registered at its port, and a
domain is in reset in every cycle that follows an edge of its clock at which
its reset input was sampled low. Every ready and valid output is gated by its
domain's registered reset after the output register, so no handshake
completes in a cycle in which its domain is in reset. What each reset does
alone is given in the interface specification. In short, a core reset
abandons the rows, tiles and drains in progress, zeroes the context table,
status and history (the history by a 256-cycle sweep, during which row_tready
stays low), and leaves the control domain running. A control reset drops the
AXI4-Lite transaction in progress and the interrupt enables, and leaves the
core, its context table and its status unchanged.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Case analysis
     - Clocks
   * - ``func``
     - constraints/func.sdc
     - scan_en = 0
     - clk 1.0 ns, clk_ctl 2.0 ns
   * - ``shift``
     - constraints/shift.sdc
     - scan_en free with its shift budget, both resets inactive
     - clk and clk_ctl 10 ns, in phase

The chip top bypasses its divider in test, so in shift mode both clocks run
at 10 ns in phase. An ICG whose test enable is held at 1 passes no clock edge
in OpenSTA, so the flow times one constraint file in which scan_en is a free
input with its shift budget, and repair sees the shift paths.

Clock gating is used throughout. Every register group with an enable (lane
stages, reductions, accumulator stages, quantizer, scaling unit, output
buffers, control register banks) is clocked through ``nbu_clock_gate``, whose
test enable is scan_en. The memories are deselected when idle.

Units
-----

One module per file, in rtl/.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - top
     - ``nbu``
     - instances, reset registers, scan ports
   * - row ingress
     - ``nbu_row_in``
     - row stream slave, beat kinds, two header registers, gamma addressing,
       rows and tiles at the port (format take, drain interlock at the port)
   * - sequencer
     - ``nbu_seq``
     - row and tile state, pass one, turnaround, pass two, drain interlock
   * - row buffer
     - ``nbu_row_buf``
     - 4 x 256x64, one beat a word
   * - gamma store
     - ``nbu_gamma_buf``
     - 4 x 256x64, four BF16 a word, read in both passes
   * - lane
     - ``nbu_lane``
     - widening, xhat, g, pass-one products, pass-two dx
   * - row reductions
     - ``nbu_row_reduce``
     - lane sum, partial sums, coefficients
   * - gradient accumulator
     - ``nbu_grad_acc``
     - 8 x 256x128, read-modify-write, replace, drain reads
   * - quantizer
     - ``nbu_quant``
     - scale, FP8 rounding with saturation, lane maximum, running amax
   * - scaling unit
     - ``nbu_scale``
     - 2 x 256x32 history, next scale, context table
   * - dx output
     - ``nbu_dx_out``
     - four FP8 a beat, output buffer
   * - dw output
     - ``nbu_dw_out``
     - one column a beat
   * - control
     - ``nbu_ctl_regs``
     - AXI4-Lite slave, status, interrupt
   * - arithmetic
     - ``nbu_fp32_add``, ``nbu_fp32_mul``, ``nbu_fp8_widen``
     - the primitives above
   * - wrappers
     - ``nbu_sram_256x64``, ``nbu_sram_256x128``, ``nbu_sram_256x32``,
       ``nbu_clock_gate``
     - kit macros fakeram_256x64, fakeram_256x128, fakeram7_256x32 and the
       ICG cell

The memories are the kit's single-port macros, with a typical timing view
only. Timing on them takes a 10% derate, and every figure that rests on them
is an estimate. A macro drives its read data 218 ps after the clock edge and
needs 50 ps of setup and 50 ps of hold on its inputs, so the wrappers register
read data before any logic uses it.

Unit interfaces
~~~~~~~~~~~~~~~

The arithmetic units are pipelines without stalls. A valid bit travels with
each step, and each unit gates its own clock with nbu_clock_gate while no
step is in flight. The sequencer issues pass-two steps only while the dx
output buffer has room for every step in flight, so nothing downstream of the
lanes needs to stall.

``nbu_fp32_add`` and ``nbu_fp32_mul`` have ports clk, a[31:0], b[31:0] and
y[31:0], with y registered two cycles after a and b are sampled. They hold no
reset and no enable.

``nbu_lane`` (parameter TAG_BITS) takes one element a cycle: in_valid, in_pass
(0 pass one, 1 pass two), in_tag, in_x[7:0], in_dy[7:0], in_gamma[15:0] and
the row's fmt_x, fmt_dy, mean, rstd, c1 and c2, which are held while the row's
steps are in flight. It returns p1_valid, p1_tag, p1_g, p1_gx, p1_pw and p1_df
for a pass-one step and p2_valid, p2_tag and p2_dx for a pass-two step, each
after a fixed latency. The tag is carried unchanged.

``nbu_row_reduce`` takes the lanes' pass-one outputs with the step's parity and
first and last marks, and the row's rstd, and returns c1 and c2 with a
one-cycle coef_valid. c1 and c2 are held until the next row's coefficients.

``nbu_quant`` takes the lanes' pass-two outputs with the tile's first and last
marks, the tile's scale exponent and dx format, and returns the FP8 codes with
their valid and tag, a saturation pulse, and the tile's amax with a one-cycle
amax_valid after the tile's last step.

Floorplan
---------

The outline is a rectangle near 1.6:1, wider east to west, with standard
cells (spares and taps included) and macros at 54% of the core area at the
first placement. The macros are 16 of 16.72 x 42 um or 16.72 x 84 um along the
north edge and two 8.36 x 42 um history macros below the accumulator row.
Their area is

.. code-block:: text

   8 x 16.72 x 42 (256x64) + 8 x 16.72 x 84 (256x128) + 2 x 8.36 x 42 (256x32)
   = 5,618 + 11,236 + 702 = 17,556 um2

The outline follows from the first synthesis (runs/). Synthesis gives
6,862 um2 of standard cells, 7,592 um2 once every flop is its scan twin.
With about 5% of growth in placement, 224 um2 of spares and 45 um2 of taps,
the cells take about 8,270 um2, so 54% utilization needs a core of about
47,800 um2:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 280.908 x 177.12 um, origin at 0, 0
   * - core
     - 276.588 x 172.8 um from 2.16, 2.16 (5,122 sites by 640 rows)
   * - aspect ratio
     - 1.60
   * - utilization at the first placement
     - 54.2% (cells, spares, taps and macros over the core)
   * - utilization after routing
     - 55.1% (run signoff-1)

The margin of 2.16 um is a whole number of sites, rows and M4 tracks. The
outline is frozen with the RTL: RTL freeze is declared at commit d3e3f92,
after the first full pass to GDS (run signoff-1). From then on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. Two such changes followed, both to carry B1 on A0 with the outline
unchanged: the cleared amax and the kept nets (design review F1, commit
0ed066b) and the kept exponent decode of the quantizer (B1 trial eco-1,
commit 8b7b0f1). The row buffer and gamma store sit in
the north-west above the lanes, the accumulators in the north-east above the
read-modify-write logic and the dw output, each facing pair mirrored so that
the pins of both face a channel that opens south. The macros are flipped so
that clk, addr_in, we_in and ce_in sit at the channel mouth. The logic band in
the south runs in data-flow order from west to east: row ingress at the west
pins, lanes, reductions and sequencer, quantizer and scaling unit,
accumulator logic, and the output streams at the east pins. The control
registers sit by the AXI4-Lite pins in the south.

Pins: west, row stream. East, dx and dw streams. South, AXI4-Lite, interrupt,
clocks, resets and scan. Signals are routed on M2 to M7. M8 and M9 carry the
top's power.

Power grid
----------

Followpin rails on M1 and M2, straps on M5 and M6 over the whole core, M7
straps, and M8 and M9 straps over the block, as the top's grid will place
them. The macros' M4 supply pins are joined from M5. The static IR limit is
3% of the supply on each rail. The analysis feeds the grid at assumed bump
sites on M9, stated as an integration requirement in doc/integration.rst,
with macro power of 6 mW for each 256x128, 3.5 mW for each 256x64 and 2 mW
for each 256x32, 80 mW in all.

Clock tree
----------

The core clock enters at the south and is built as a balanced tree from a
trunk in the logic band. The 18 macro clock pins and the spare flops are on
the tree and count against the insertion limits: 350 ps on clk and 420 ps on
clk_ctl, with skew within 80 ps over every sink, macro clock pins included.
The macro clock pins are balanced so that they are never later than the
registers that launch into them, because the macros need 50 ps of hold.

Scan and spares
---------------

Full scan in 16 chains balanced within one flop, stitched by location after
the first global placement, with a lockup latch where a chain passes from one
clock to the other. The macros are not scanned. Spares take 2 to 3% of the
cell area in clusters on a grid that keeps every logic cell within 25 um of a
cluster. Spare flops are clocked from free-running leaves of clk (and of
clk_ctl near the control registers) and are scan-stitched. Spare inputs are
tied through nets that a metal-only change can re-route above V0.

Respin B1
---------

B1 is a metal-only change for the B1 stepping, made from spares on the A0
database.

1. The running amax skips NaN and infinite dx, which in A0 poison the next
   scale.
2. Status bit 2 (NONFINITE) records any NaN or infinite dx and raises ctl_irq
   under enable bit 1.

A dx is non-finite when its exponent field dx[30:23] is 255. In B1 the lane
reduction takes the larger magnitude of the finite lanes, and a lane maximum
that is still non-finite (every lane of the beat non-finite) does not update
the held amax. A tile whose dx are all non-finite therefore ends with amax
zero, which leaves the scale of its context unchanged unless older history
entries are larger. The register behaviour of NONFINITE is given in the
interface specification.

Each change stays within 30 gates built from spares, with no cell added, moved
or resized. Device layers, M1 and V0 stay identical to A0, shown by layout
XOR, and the clock tree is frozen.

The A0 structure is laid out for this change. The lane reduction's choice
(high_wins), the quantizer's amax update (amax_take), each lane's all-ones
exponent decode in the quantizer (special) and the STATUS read select
(status_read) are each kept as one net through synthesis, so that B1
qualifies a single net in each place. Because the held amax is cleared after
its tile's value is taken, a beat that is not allowed to update it needs no
zero load, which would take 31 gates.

Speed grade C0
--------------

C0 is a full-mask stepping that runs the core clock at 1.2 GHz and drops
into the cluster slot of A0 and B1. It has the function of B1, with the B1
change written into its RTL, so software sees one behaviour on B1 and C0.
Its RTL is A0's with eco/b1_rtl.patch and then C0's own timing changes
(eco/c0_*.patch), applied by make to a copy. Its results equal B1's bit for
bit, so the reference model and the cases serve both.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - A0 and B1
     - C0
   * - core
     - ``clk``
     - 1.0 ns
     - 833.33 ps
   * - control
     - ``clk_ctl``
     - 2.0 ns
     - 1,666.67 ps, divided by two from clk at the chip top
   * - shift
     - ``clk``, ``clk_ctl``
     - 10 ns
     - 10 ns

The port delays stay those of A0 (400 ps on the row stream and rst_n,
450 ps on dx, 550 ps on dw, 900 ps on AXI4-Lite, counted from the mean
clock arrival), as do the die, the pin places and shapes and the macro
places, so that the chip top's floorplan and its routing to the block are
unchanged. After 30 ps of uncertainty a port register has 253 ps on dw,
353 ps on dx, 403 ps on the row stream and 737 ps on AXI4-Lite for its
clock-to-output or its input path. The chip top's tree is balanced to A0's
insertion, so C0's mean insertion on clk and clk_ctl stays within 30 ps of
A0's at the slow and the fast corner.

Three structures cannot gain a stage at C0:

* The running-amax compare stays one cycle.
* The row sums keep exactly two partials, because a third one changes the
  order of the additions and with it the sums. Each partial add has the
  adder's two cycles, 2 x (833 - 30) ps.
* Fewer than eight accumulator words may be in flight between read and
  write at LANES = 2 (see Gradient accumulator). The drain starts from the
  accumulator's own last write of a tile's last row.

C0 changes two structures, and neither adds a cycle:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Cause
   * - row reductions
     - The operand selects of the partial adders (the bypass of a partial
       just written, the fresh start with -0, the combine) are decoded a
       cycle early from the next state of the step marks and the adder's
       side pipeline, and held one-hot in registers.
     - The decode sat inside the two-cycle partial loop, which missed by
       56 ps over its two cycles in the first placement at 833 ps.
   * - dx and dw output
     - Each stream has a one-entry skid register beside its output
       register. dx_tready and dw_tready reach only the load enables of
       these two registers, as hold multiplexers on ungated flops. The
       queue and every stall behind it follow the skid's registered fill
       state.
     - dw_tready drove clock-gate enables, whose clock is about 120 ps
       ahead of the registers and whose setup is 68 ps, and met its 253 ps
       budget by 3.8 ps.

A beat that the queue gives up while the output register stalls waits in
the skid register, so a stream never loses or repeats a beat and still
moves a beat every cycle while its ready is high. Each output stage holds
one beat more than in A0, and its queue frees an entry (and, for dx, returns
a credit to the sequencer) when a beat leaves the queue rather than when it
is transferred. Back-pressure therefore reaches the sequencer a beat later,
and the order and content of each stream are unchanged.

Because no stage is added, the turnaround budget of C0 in cycles is A0's
(Row schedule). In time it is 16.7% shorter:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - At 833.33 ps (ns)
   * - beat split, last element into its lane
     - 2
     - 1.67
   * - widen, xhat, g * xhat
     - 6
     - 5.00
   * - lane sum
     - 2
     - 1.67
   * - last partial add
     - 2
     - 1.67
   * - partial combine
     - 2
     - 1.67
   * - S / N and the coefficients
     - 4
     - 3.33
   * - pass two, from the coefficients to dx
     - 6
     - 5.00
   * - quantize
     - 2
     - 1.67
   * - pack first beat, output register
     - 2
     - 1.67
   * - first dx beat valid
     - 28
     - 23.33

The limits stay 40 cycles of turnaround and 4,160 cycles a row, counted in
core cycles.

C0 is verified by the B1 testbench on its copy, bit for bit against the
model, and by two lockstep tests of its changed units against A0's: the row
reduction (tests/c0_row_reduce) and the dx and dw output stages
(tests/c0_stream_out, with random ready patterns and resets in
mid-stream). The FP32 adder test (tests/adder) runs on the C0 copy as on
A0's RTL.

Low-power stepping D0
---------------------

D0 is a full-mask stepping at 1.0 GHz with the function of B1, in A0's die
with A0's pins and macro places, so that it drops into the same cluster slot
as A0, B1 and C0. Its RTL is A0's with eco/b1_rtl.patch and then D0's power
changes (eco/d0_*.patch), applied by make to a copy. Its clocks, port
budgets, constraints, floorplan, grid, spare grid and IR figures are A0's,
and its results equal B1's bit for bit. Its power on the sign-off workload
must be at most 110 mW, against A0's 148.7 mW (run signoff-14).

Where A0's power goes
~~~~~~~~~~~~~~~~~~~~~

Measured by the sign-off power check on A0 (run d0-1) at the typical corner:

.. list-table::
   :header-rows: 1

   * - Part
     - A0 (mW)
     - Moves with
   * - memory power of the requirements (6, 3.5 and 2 mW a memory), which
       the power check adds to every memory whatever its activity, because
       the same figures load the IR check
     - 80.00
     - nothing
   * - memory clock pins, 2.69 pJ a cycle each, 18 memories clocked on
       every edge
     - 48.42
     - clocked cycles
   * - memory leakage
     - 2.32
     - nothing
   * - memory input pins
     - 0.43
     - input changes
   * - memory outputs
     - 0.15
     - reads
   * - logic and clock tree
     - 16.95
     - activity of the logic and its tree

The schedule enables far fewer memories than A0 clocks (see Row schedule):
in pass one a row-buffer write and a gamma read every second cycle and one
read and one write in two of the eight accumulator banks every cycle, in
pass two a row-buffer read and a gamma read every second cycle, and the
history only at tile end and in its sweep after reset. D0 therefore clocks
each memory only in the cycles that enable it.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Each memory wrapper has a clock gate (u_macro_gate) beside its memory. Its
enable is the wrapper's select register, the register that drives the
memory's ce_in, so the gate's enable comes from a flop next to it a whole
cycle ahead, and the memory sees a rising edge exactly in the cycles that its
ce_in is high. The gate's test enable is scan_en, as for every gate, so that
every memory is clocked in shift as in A0. ce_in stays driven as in A0. No
cycle is added and no access moves, so the row cycles (4,112) and the
turnaround (29 cycles) are A0's.

A memory that is not clocked keeps its last read data on rd_out, where A0's
model gives an unknown value. The read-data register loads only in the cycle
after a read, as in A0, so neither value reaches the logic.

Clocking a gated memory
~~~~~~~~~~~~~~~~~~~~~~~

A gate cannot drive the memory's 25 fF clock pin within the 60 ps slew limit,
and its delay would clock the memory after its launching registers. Each gate
therefore drives the pin through a clock buffer of A0's size (BUFx8, SLVT)
beside the pin at its channel mouth, and stands beside that buffer. The
gate's clock input is hung on the latest free-running net of the tree from
which the memory is still clocked at least 20 ps before the earliest of its
launching registers at both corners on placement estimates, and a lead of
more than 25 ps is taken back by delay buffers ahead of the gate. The lead
is twice A0's, because the routed wires of a gate and its buffer, and of
the leaf net it hangs on, took up to 16 ps of the estimate, and the window
is half A0's, to keep the skew over all sinks within 80 ps. Routed, every
memory leads its launchers by at least 14.4 ps, and the skew over all sinks
is 92.2 ps at the slow corner, above the 80 ps asked (run signoff-14;
README, Open). A0's clock steps hang the memory pins on the tree directly, so D0
has its own copy of these steps (flow/d0_clock_tree.tcl and
flow/d0_post_cts.tcl), which hangs the gate where A0 hangs the buffer and
searches 80 um around the pin for a tap (A0: 40 um).

Logic gating
~~~~~~~~~~~~

Two further changes act where the A0 table shows logic clocked without use:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - lanes
     - The stages past stage 6 (t3, the delayed t1 and dx, and their tags)
       serve pass two alone, and stages 5 and 6 of the df and g outputs
       serve pass one alone. Each group has a clock gate that opens only
       while a step of its pass enters one of its stages.
   * - accumulator
     - The four dgamma and dbeta adders, on the free-running clock in A0,
       are clocked only while a group enters one of their two stages.

Neither moves a value that is read: a stage that is not clocked holds data
that no valid output carries.

Power of D0
~~~~~~~~~~~

Measured by the sign-off power check on the routed D0 (run d0-4) and A0
(run d0-1), on the same workload and corner:

.. list-table::
   :header-rows: 1

   * - Part
     - A0 (mW)
     - D0 (mW)
   * - memory power of the requirements
     - 80.00
     - 80.00
   * - memory clock pins
     - 48.42
     - 4.70
   * - memory inputs, outputs and leakage
     - 2.89
     - 2.50
   * - lanes
     - 7.64
     - 6.82
   * - clock tree
     - 3.13
     - 2.81
   * - accumulator
     - 2.65
     - 2.30
   * - rest of the logic
     - 3.53
     - 3.39
   * - total
     - 148.26
     - 102.51

The memories see 0.115 rising edges a ns (gamma banks), 0.106 (row-buffer
and accumulator banks) and 0.009 (history banks): about 1.75 memories are
clocked in an average cycle, against 18 in A0. Threshold-voltage recovery
is not used, because the logic's leakage at the typical corner is about
0.1 mW.

Verification of D0
~~~~~~~~~~~~~~~~~~

D0 is verified by the B1 testbench on its copy, bit for bit against the
model, by the clock-gate activity and memory access tests on its copy, and
by the FP32 adder test. On the routed layout, the own clock-tree script
checks that every memory leads its earliest launching register at both
corners, and a simulation of the routed netlist on the sign-off workload
counts each memory's clock edges, which must equal the cycles in which its
ce_in is high.

What the chip top sees
~~~~~~~~~~~~~~~~~~~~~~

Nothing that the top connects or times changes: D0 has A0's ports, pin
places and shapes, clocks, port budgets and cycle behaviour. Its insertion on
clk and clk_ctl stays within 30 ps of A0's at the slow and the fast corner.
The chip's power budget for the block falls to the D0 figure.

Area derivative E0
------------------

E0 is an area derivative for a smaller cluster slot: D0's function and
power changes (the B1 function, the memory clock gates and D0's logic
gates) at 1.0 GHz in an outline 20% smaller than A0's. Its RTL is D0's,
unchanged, so its netlist is D0's synthesis, and its bench, coverage and
mutants are D0's. Everything else at A0's clocks is the requirements':
insertion at most 350 and 420 ps, skew within 80 ps over every sink with
the memory clock pins, slew within 60 ps, SLVT at most 32%, spares 2 to 3%
of cell area within 25 um of every cell, 16 balanced chains, IR within 3%,
signals on M2 to M7. Each memory is clocked no later than its launching
registers and only in the cycles that enable it, as in D0.

Outline
~~~~~~~

D0's cells, spares, taps and macros take 25,900 um2 at the first placement,
17,556 um2 of it the 18 macros. E0's core is 279.018 x 136.08 um (5,167
sites by 504 rows, 2.05:1), 37,968 um2, which puts the first placement at
68.2%. Its height keeps every macro pin on A0's M4 tracks. With A0's margin
of 2.16 um the die is 283.338 x 140.40 um = 39,781 um2 (2.02:1), under the
39,800 um2 goal. The macros are 46% of the core, so the outline follows
from how they pack: a 1.6:1 outline at 68% (about 247 x 154 um) holds
neither A0's row of twelve 84 um columns (273.2 um wide with its 12 um
channels, after site snapping) nor two such rows, so E0 keeps A0's row in
the wider outline. Measured on the first layout (run e0-1): 68.2% at the
first placement (floorplan check; 68.1% by the outline check, which takes
the core from the rows) and 69.4% after routing, core 2.05:1, die 2.02:1. The channels stay 12 um: each mouth carries 534 to 556
memory pins against about 730 vertical tracks on M3, M5 and M7 after the
straps, and an 8 um mouth would have about 487.

Floorplan
~~~~~~~~~

The north row is A0's: row buffer and gamma store in two rows of two facing
pairs in the north-west, the accumulators as four facing pairs in the
north-east, each pair's pins at a channel that opens south, clk, addr_in,
we_in and ce_in at the mouth. It stands from y = 52.92 to 136.92 um, so the
logic band under its halo runs from y = 2.16 to 50.92 um (48.76 um, A0:
about 87).

Under the accumulator row, where A0 has the history pair (the back of
accumulator pairs 0 and 1, x = 131 to 158 um), the pair would take 42 of the
band's 49 um and cut the band into a west bay of about 6,500 um2 for the
lanes, row reductions, ingress and sequencer (about 79%), joined to the rest
by a strip 6 um high. E0 therefore moves the pair east, under the back of
accumulator pairs 2 and 3 (x = 224.3 to 247.0 um, from y = 9.72 um), beside
the scaling unit that owns it: no channel mouth is covered, and the bay west
of it is 220 um wide. The band keeps A0's data flow from west to east,
but for the quantizer and scaling unit, which move east with the pair: row
ingress at the west pins, lanes, reductions and sequencer, accumulator
logic, quantizer and scaling unit beside the pair, and the two output
streams at the east pins; the control registers sit by the AXI4-Lite pins
in the south.

The region table, worked out from D0's synthesis by unit (cell areas grown
by the 15.3% that D0's cells grew from synthesis to placement with the scan
flops and repair) before the first placement. Spares and taps (426 um2)
are shared by rows.

.. list-table::
   :header-rows: 1

   * - Region (x, um)
     - Rows (um2)
     - Units
     - Cells (um2)
     - Density
   * - 2.16 to 172.2
     - 8,291
     - row ingress 154, lanes 2,879, row reductions 1,017, sequencer 290,
       row-buffer and gamma interface 431
     - 5,055
     - 0.61
   * - 172.2 to 222.3
     - 2,444
     - accumulator logic 1,757, control 115, top 53, shared with the next
     - 
     - 
   * - 222.3 to 249.0, under the pair
     - 149
     - the strip under the history pair
     - 
     - 
   * - 249.0 to 281.2
     - 1,567
     - quantizer 109, scaling unit 525, dx output 274, dw output 308
     - 
     - 
   * - 172.2 to 281.2 together
     - 4,160
     - the four rows above
     - 3,281
     - 0.79
   * - band
     - 12,450
     - all
     - 8,336
     - 0.67

The lanes and reductions get about 8,300 um2 of rows at about 60%. The
east part is denser than the band's average, so the accumulator logic,
which talks to memories from x = 99 um eastwards, is expected to spread west
under accumulator pair 0, where the lanes' region has room.

Placement density and channel rows. The band holds 12,450 um2 of rows for
8,336 um2 of cells (0.67 on average), and the clock tree and hold repair
add about 1,000 um2. A0's placement density of 0.60 would spread the cells
over 13,900 um2, more than the band has, and push cells into the channel
mouths that the memory pins need. E0 places at 0.70, which fills 11,900 um2,
96% of the band. No channel row takes cells from placement: the soft
blockage covers each channel from mouth to head (NBU_CHANNEL_OPEN = 0), since
the mouths carry the memory pins and the 4,032 um2 of channel rows are not
needed at 0.70. Repair buffers may still stand there, as in A0.

Pins. E0 keeps A0's ports, edges, order, layers, shapes and budgets. A pin
of the south edge keeps its share of the die's width (x scaled by 1.00865);
a pin of the west or east edge keeps its share of the height under the
band's top (A0's band top under its history pair against E0's under the
north row, y scaled by 1.15326). Each pin stands on its layer's track, in
A0's order along its edge (make e0-pins).

Spares. On A0's 35 um grid one cluster fell in the history pair's channel
and two control cells beside the pair's south-west corner lay 25.1 um from
the nearest cluster; E0 uses a 30 um grid.

Clock, grid and power
~~~~~~~~~~~~~~~~~~~~~

D0's clock steps carry over with a lead of 15 ps (D0 asks 20), a window
of 5 ps and a reach of 80 um: each memory's gate hangs on the tree ahead of a
BUFx8 at its clock pin, tapped early enough that the memory leads its
launching registers. The 30 ps match of A0's mean insertion does not apply:
E0 no longer drops into A0's slot and is balanced against other E0
clusters, so its means are recorded for the chip top (doc/integration.rst).
The grid keeps A0's straps and pitches over the smaller core, with the
requirements' memory power for IR. D0's power is the expectation for
E0's, with shorter wires.

Memory derivative F0
--------------------

F0 is a memory derivative for E0's cluster slot: D0's function and power
changes at 1.0 GHz in E0's die with E0's pins, whose gradient accumulators
use four fakeram7_256x256 in place of eight fakeram_256x128. It holds the
same 262,144 bits in half the instances, so the block has 14 memories, each
clocked through its own gate as in D0. Its RTL is D0's with the changes
below (eco/f0_*.patch, applied to a copy by make), so its synthesis, layout,
run records, views, spare map and picture are its own, and A0 to E0 stay as
released.

.. list-table::
   :header-rows: 1

   * - 
     - E0 (``nbu_e0``)
     - F0 (``nbu_f0``)
   * - clk, clk_ctl, shift
     - 1.0, 2.0, 10 ns
     - the same
   * - accumulator memories
     - 8 x fakeram_256x128 (16.72 x 84 um, 267 signal pins)
     - 4 x fakeram7_256x256 (33.25 x 84 um, 523 signal pins)
   * - die and pins
     - 283.338 x 140.40 um = 39,781 um2
     - E0's, exactly
   * - power, sign-off workload
     - 103.2 mW (run signoff-14)
     - at most 110 mW, about 101 mW expected
   * - memory power for IR
     - 6, 3.5, 2 mW
     - 12 mW a 256x256, 3.5, 2 mW
   * - mean insertion on clk and clk_ctl
     - recorded
     - within 30 ps of E0's at SS and FF

Every other target is E0's: insertion at most 350 and 420 ps, skew within
80 ps over every sink, slew within 60 ps, SLVT at most 32%, spares 2 to 3%
of cell area with every logic cell within 25 um of a cluster and every spare
flop clocked and stitched, 16 balanced chains, IR within 3%, signals on M2
to M7, no DRC, no overflow, each memory clocked no later than its launching
registers and only in the cycles that enable it. F0 drops into E0's slot,
whose clock the top balanced on E0's recorded means, so F0's means must stay
within 30 ps of them.

The 256x256
~~~~~~~~~~~

Its Liberty view has the 256x128's timing and pin loads: 218 ps clock to
output, 50 ps setup, 25 fF on clk, 2.69 pJ a clocked cycle and 128.9 uW of
leakage, with 256-bit read and write ports, an 8-bit address and no write
mask. Like every memory view of the kit it is a typical view only (tt,
0.7 V, 25 C), so these figures are typical-view estimates at SS, and its
arcs take the memories' 10% derate. Its 523 signal pins lie on one 84 um
edge on M4. The requirements give it no figure for IR; F0 takes 12 mW a
256x256, twice the 256x128's, which keeps the accumulators at 48 mW and the
memories at 80 mW in all. This figure is F0's own. The power density over a
256x256 is then that over a 256x128, so the grid keeps E0's straps.

Accumulator word and bank map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 256-bit word holds dgamma and dbeta of four columns: word w covers columns
4w to 4w + 3, with bits [64k + 31 : 64k] dgamma and [64k + 63 : 64k + 32]
dbeta of column 4w + k. Word w lies in bank w mod 4 at address w / 4. At
LANES = 2 a lane step carries two columns, half a word: step g is half
g mod 2 of word g / 2.

The word is read once, when its first half arrives, unless the row replaces
it; the two halves are updated in turn by E0's four adders (dgamma and dbeta
of two columns); the word is written once, whole, since the macro has no
write mask. The bank's write register is loaded half by half: its low half
when the first half's sums leave the adders, its high half with the write.

The memory wrapper (nbu_sram_256x256) registers the request, clocks the
macro through its own gate in exactly the cycles its select register is
set, loads each half of its write register through a gate of its own, and
asserts in every simulation that a bank is never asked to read and write in
one cycle. It has no read data register: in the cycle after a read its read
data leave ANDed with its read flag, so a deselected macro's unknown output
never reaches the logic, and the accumulator's one read register takes the
OR of the four banks. This moves the register stage that E0 has between its
wrappers and its adders to the wrappers' side of the bank multiplexer, and
buys back the stage of the read-modify-write: the path from a macro through
the multiplexer to the read register replaces E0's path from the wrappers'
read registers through it. The read register is split in two 128-bit
halves: the low half goes to the operand register, which feeds the adders
directly, and the high half waits in a register of its own until the second
half of the word reaches the adders, so the half select is in front of the
operand register and not on the adders' path.

Schedule at LANES = 2, in cycles from the arrival of word w's first half in
an unbroken stream:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Word w
   * - 0
     - first half arrives; the read of bank w mod 4 is requested
   * - 1
     - second half arrives; the wrapper's select and address registers hold
       the read, and the macro reads at the end of the cycle
   * - 2
     - the read data leave the wrapper; the read register takes the low half
       into the operand register and the high half into the waiting register
   * - 3, 4
     - the first and the second half meet their products at the adders
   * - 5
     - the first half's sums load the low half of the bank's write register
   * - 6
     - the second half's sums come out: the write of word w is requested,
       and the macro writes at the end of cycle 7
   * - 8
     - word w + 4's first half: the next read of bank w mod 4

The rule: the write of word w is requested 5 cycles after its second half
arrives, and the next read of its bank at least 7 cycles after it. Proof for
every gap and every dw stall:

- Reads for the update. The next read of bank w mod 4 is that of word
  w + 4, requested when step 2w + 8 arrives. Steps arrive in order and at
  most one a cycle, so step 2w + 8 arrives at least 7 cycles after step
  2w + 1, whatever the gaps before, between or after the halves. The write
  comes 5 cycles after step 2w + 1, so it is requested at least 2 cycles
  before that read: one cycle before the bound that the read sets, so a
  register added on this path in closure would still not meet it. A gap
  between the halves moves the write and the next read alike.
- Reads for the drain. A drain read is requested only in a cycle in which
  its bank is not written, whatever dw does: a dw stall delays the drain's
  reads, never a write.
- Update and drain. The drain starts with the write of the last word of a
  tile's last row, and a tile's next row that reads its words (its second
  row) starts pass one only after the replace row's pass one, whose beat b
  waits until word b is drained (the sequencer's interlock): every drain
  read comes before the tile's first update read. Replace rows write
  without reading. The accumulator asserts that no update read is requested
  while the drain runs.
- Writes. A bank's next write, of word w + 4, comes 8 steps later; the low
  half's load is no macro access.

The read register takes the words of the update and of the drain, which
never come within two cycles of each other, since the drain ends before the
update reads start. Within the update, the waiting high half of word w moves
to the operand register when step 2w + 1 reaches cycle 2 of its own
schedule, and the next read lands at least a cycle later.

Drain. The drain reads each 256-bit word once and sends its four columns as
four dw beats: the read register passes the word to the dw queue as two
128-bit halves in successive cycles, each taking one of the queue's five
slots of two beats. A drain read needs two free slots, is not requested in
the cycle after another drain read (whose high half is then in the
register), and takes whichever cycle of its four beats does not meet a
write to its bank. The sequencer counts the drain in E0's 128-bit words, two
to a 256-bit word, so its interlock is E0's: the replace of word w waits
for its drain. With dw_tready high the dw stream moves one column a cycle,
as in E0, and the drain issues one read every four cycles, so it stays ahead
of the replace as in E0 and a tile boundary at LANES = 2 costs no cycle
(the workload test runs two tiles and reads E0's row_cycles, 4,112).

Lane counts. The map serves LANES = 1, where the two columns of a half are
paired first and the halves arrive at least two cycles apart, so the rule
holds with larger gaps. It does not serve LANES = 4: a step then carries a
whole word, a bank is read every four cycles and the write would come after
the next read of its bank. At LANES = 4 elaboration stops with a message.

Constraints
~~~~~~~~~~~

A0's constraint files name the memories by cell for their 10% derate, and
a query that finds the 256x64 and 256x32 passes the own constraint check
even without the 256x256. F0 therefore has its own constraint files, made
by make from A0's (build/f0/constraints), with fakeram7_256x256 in place of
fakeram_256x128 in the list of memories derated to 0.90 and 1.10; every
other line is A0's. F0's synthesis, layout, checks, views and sign-off
configuration use them.

Floorplan
~~~~~~~~~

F0 keeps E0's die, pins and north-west columns of row buffer and gamma
store. The accumulator part of the row holds four 33.25 um macros where E0
has four facing pairs of 16.72 um ones. A 256x256 sends 523 pins into its
channel, so F0 sets them as two facing pairs over 24 um channels, which keep
E0's density of pins at a mouth (1,046 pins in 24 um against 534 in 12 um).
Flush with the east core edge, banks 2 and 3 stand at x = 190.62 and
247.91 um with their channel from 223.87 to 247.91 um, banks 0 and 1 at
x = 100.01 and 157.30 um with their channel from 133.26 to 157.30 um: the
mouths are at about 145 and 236 um, 91 um apart, and the back of the two
pairs at 190.6 um. The row spans 181.2 um, as E0's 181.8 um. Four macros
facing one way would put a mouth beside every back, and mirrored ones would
put the mouths about 169 um apart on the read multiplexer; both are set
aside. The history pair stands under the back of the two pairs, x = 179.23
to 201.95 um from y = 9.72 um (flow/f0_macros.tcl), since E0's place would
lie on a mouth. The row stands from y = 52.92 to 136.92 um, so the logic band
under its halo runs from y = 2.16 to 50.92 um, as in E0.

The region table, worked out before the first placement from F0's
synthesis by unit, with cell areas grown by the 15.3% that D0's cells grew
from synthesis to placement, and from the rows of F0's floorplan database
(build/f0/flow/2_4_floorplan_pdn.odb, which holds 7,598 um2 of standard
cells with the scan flops, 217 um2 of them spares and 151 um2 taps):

.. list-table::
   :header-rows: 1

   * - Region (x, um)
     - Rows (um2)
     - Units
     - Cells (um2)
     - Density
   * - 2.16 to 100.0, under the row buffer and gamma store
     - 4,761
     - row ingress 154, sequencer 290, row-buffer and gamma interface 428,
       control 113, top 52, lanes and reductions shared with the next
     - 
     - 
   * - 100.0 to 177.0, under banks 0 and 1
     - 3,747
     - lanes 2,877 and row reductions 1,027 with the region above, half the
       accumulator logic (687): its pair-0 wrappers and the adders
     - 
     - 
   * - 2.16 to 177.0 together
     - 8,508
     - the two rows above
     - 5,628
     - 0.66
   * - 177.0 to 204.0, under the history pair
     - 239
     - the strip under the pair
     - 
     - 
   * - 204.0 to 281.2, under banks 2 and 3
     - 3,756
     - the other half of the accumulator logic (687), quantizer 110, scaling
       unit 522, dx output 273, dw output 308
     - 
     - 
   * - 177.0 to 281.2 together
     - 3,995
     - the two rows above
     - 1,900
     - 0.48
   * - band
     - 12,503
     - all, with spares and taps (368)
     - 7,896
     - 0.63

The accumulator logic now reads 256-bit words from two mouths instead of
128-bit words from four, and its read register belongs between them, where
the history pair stands; it is expected to sit west of the pair, beside the
adders, with the dw output east of it. The east part is lighter than in E0
(0.48 against 0.79), so the scaling unit and the dx and dw outputs keep room
beside the pair.

With the 14 macros (17,492 um2, E0's 18 take 17,556 um2) the first
placement is planned at 66.9% of the core (E0: 68.2%); the outline checks
hold F0 between 62 and 72%.

Placement density and channel rows. The band holds 12,503 um2 of rows for
about 7,900 um2 of cells (0.63 on average, 0.66 in the west), and the clock
tree and hold repair add about 1,000 um2. F0 places at 0.70, as E0, which
lets the west part fill to 0.70 without pushing cells into the mouths; no
channel row takes cells from placement (NBU_CHANNEL_OPEN = 0).

Pins. F0 places E0's pins by E0's script from A0's pin placement on the
same die, so every pin has E0's edge, order, layer, shape and place; make
f0-pins compares them with E0's.

Spares. E0's grid of 30 um: its clusters that would fall on the history
pair, on a macro or in a channel are moved by the spare script to the
nearest free rows, as in E0, and the spare check bounds every logic cell
within 25 um of a cluster.

Clock, grid and power
~~~~~~~~~~~~~~~~~~~~~

D0's clock steps carry over with E0's settings for 14 memory gates (a lead
of 15 ps, a window of 5 ps, a reach of 80 um), but that clk_ctl is balanced
to within 20 ps of clk rather than 10 ps: F0's clk tree may come out later
than E0's, and clk_ctl, pulled along with it, must stay within 30 ps of
E0's mean. The grid keeps E0's straps
and pitches, with 12 mW a 256x256 for IR. For power, the four banks see one
access a cycle on average in pass one against two in E0, which halves the
accumulators' clock-pin power (about 1.3 mW), and four fewer macros leak
0.5 mW less, which puts F0 near 101 mW; a figure above E0's 103.2 mW has its
cause found and recorded.

Verification of F0
~~~~~~~~~~~~~~~~~~

The model is unchanged, since the function is D0's. The locked bench and
sign-off workload run unchanged on F0's copy; the locked bench file list
names A0's three memory models, so F0's copy has a file list of its own that
names the 256x256 model (eco/f0_bench.patch). A directed accumulator test
(tests/f0_accumulator) holds a word's second half back and stalls dw at
every offset of the bank rotation with the wrapper assertion on. At
LANES = 4 F0's RTL stops elaborating with the accumulator's message, in
synthesis and in Verilator's elaboration, while LANES = 1 and 2 elaborate
(tests/f0_lanes).

Verification
------------

The reference model (model/) implements this document. Its generator writes
the stimulus and the expected dx and dw beats of each testbench run into
tests/cases/. The self-checking testbench (tb/) compares every output beat
and prints, in its workload run, ``FIGURE row_cycles N`` (mean cycles between
the last data beats accepted of successive rows, since the header and the
first data beats of a row, up to two, may be taken early into the holding
registers) and
``FIGURE turnaround_cycles N`` (the largest count from the last pass-one beat
accepted to the next dx beat valid). The limits are 4,160 and 40.
