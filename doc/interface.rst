Bukhara-NBU interface
=====================

This document gives what is seen at the ports and registers of ``nbu``, with
the outcome wherever two requests meet on one address or resource. The
arithmetic behind the data is in the specification (doc/specification.rst).

Ports
-----

Every port is registered at the boundary, with two kinds of exception. The
ready inputs of the master ports (dx_tready, dw_tready, ctl_bready,
ctl_rready) reach the enable of their output register through a few gates,
because a registered ready would either halve the stream rate or let a
response complete twice. Inputs that nothing reads (row_tlast, ctl_wstrb,
address bits [1:0] and, until the chains are stitched, scan_in) have no
register. Output budgets and input budgets
count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.0 ns
   * - ``clk_ctl``
     - in
     - 1
     - 
     - south
     - control clock, clk divided by two, 2.0 ns
   * - ``rst_n``
     - in
     - 1
     - clk
     - south
     - core reset, synchronous, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - clk_ctl
     - south
     - control reset, synchronous, active low
   * - ``row_tdata``
     - in
     - 64
     - clk
     - west
     - row stream data
   * - ``row_tuser``
     - in
     - 8
     - clk
     - west
     - beat kind and header fields
   * - ``row_tvalid``
     - in
     - 1
     - clk
     - west
     - 
   * - ``row_tready``
     - out
     - 1
     - clk
     - west
     - 
   * - ``row_tlast``
     - in
     - 1
     - clk
     - west
     - last data beat of a row; not checked
   * - ``dx_tdata``
     - out
     - 32
     - clk
     - east
     - four FP8 input gradients
   * - ``dx_tvalid``
     - out
     - 1
     - clk
     - east
     - 
   * - ``dx_tready``
     - in
     - 1
     - clk
     - east
     - 
   * - ``dx_tlast``
     - out
     - 1
     - clk
     - east
     - last dx beat of a row
   * - ``dw_tdata``
     - out
     - 64
     - clk
     - east
     - dgamma in [31:0], dbeta in [63:32], FP32
   * - ``dw_tvalid``
     - out
     - 1
     - clk
     - east
     - 
   * - ``dw_tready``
     - in
     - 1
     - clk
     - east
     - 
   * - ``dw_tlast``
     - out
     - 1
     - clk
     - east
     - column 4,095 of a tile
   * - ``ctl_awaddr``
     - in
     - 12
     - clk_ctl
     - south
     - AXI4-Lite write address
   * - ``ctl_awvalid``, ``ctl_awready``
     - in, out
     - 1
     - clk_ctl
     - south
     - 
   * - ``ctl_wdata``
     - in
     - 32
     - clk_ctl
     - south
     - 
   * - ``ctl_wstrb``
     - in
     - 4
     - clk_ctl
     - south
     - byte strobes
   * - ``ctl_wvalid``, ``ctl_wready``
     - in, out
     - 1
     - clk_ctl
     - south
     - 
   * - ``ctl_bresp``
     - out
     - 2
     - clk_ctl
     - south
     - OKAY (0) or SLVERR (2)
   * - ``ctl_bvalid``, ``ctl_bready``
     - out, in
     - 1
     - clk_ctl
     - south
     - 
   * - ``ctl_araddr``
     - in
     - 12
     - clk_ctl
     - south
     - AXI4-Lite read address
   * - ``ctl_arvalid``, ``ctl_arready``
     - in, out
     - 1
     - clk_ctl
     - south
     - 
   * - ``ctl_rdata``
     - out
     - 32
     - clk_ctl
     - south
     - 
   * - ``ctl_rresp``
     - out
     - 2
     - clk_ctl
     - south
     - OKAY (0) or SLVERR (2)
   * - ``ctl_rvalid``, ``ctl_rready``
     - out, in
     - 1
     - clk_ctl
     - south
     - 
   * - ``ctl_irq``
     - out
     - 1
     - clk_ctl
     - south
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - clk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk
     - south
     - scan chain outputs, tied low until the chains are stitched

Row stream
----------

An AXI4-Stream slave. A beat transfers at a rising edge of clk at which
row_tvalid and row_tready are both high. row_tuser[1:0] gives the beat kind.

.. list-table::
   :header-rows: 1

   * - row_tuser[1:0]
     - Kind
     - Contents
   * - 0
     - data
     - element k (0 to 3): x in row_tdata[16k+7:16k], dy in
       row_tdata[16k+15:16k+8]
   * - 1
     - gamma
     - gamma of column 4b+k in row_tdata[16k+15:16k], BF16, for the b-th
       gamma beat of the load
   * - 2
     - header
     - mean in row_tdata[31:0], rstd in row_tdata[63:32], FP32;
       row_tuser[2] set on the last row of a tile; row_tuser[7:3] the
       context
   * - 3
     - reserved
     - accepted and discarded

A row is a header followed by 1,024 data beats. Element k of data beat b is
column 4b+k. row_tlast is not checked, because the row length is fixed. The
block takes a data beat every 4/LANES cycles (two at LANES = 2) while a row is
in pass one. Data beats that arrive when no header has been taken (after a
core reset in the middle of a row, for example) are accepted and discarded,
with no effect on any output, accumulator or status, so the rest of an
interrupted row drains away. A gamma or header beat that arrives between a
row's header and its 1,024th data beat breaks the protocol. It is accepted and
discarded, and the row goes on.

A gamma load is 1,024 gamma beats. It must be sent between tiles, after a
tile's last row or before the first row after a reset. Beat b of a load
writes columns 4b to 4b+3. A load that follows a tile's last row is taken
during that row's pass two, and each beat waits until pass two has read the
gamma word it replaces. That row therefore uses the old gamma, and the next
tile the new.

The header of row r+1 and its first two data beats can be taken during pass
two of row r. Its other data beats wait until pass one of row r+1 starts,
shortly after the last element of row r's pass two has entered the lanes.

dx stream
---------

An AXI4-Stream master. Beat b of a row holds dx of columns 4b to 4b+3, column
4b+k in dx_tdata[8k+7:8k], in the tile's dx format. dx_tlast is set on beat
1,023 of every row. A row's dx beats follow in order, with no gap forced by
the block once the row's first dx beat is valid, apart from the rate of one
beat every 4/LANES cycles. This holds while dx_tready stays high. Once
dx_tready has stopped pass two, the buffered beats can leave one a cycle,
and a gap of up to 6 cycles can follow them. When dx_tready is low the beat
is held, and pass two stops once the output buffer is full. Once dx_tvalid is high it stays
high, with dx_tdata unchanged, until the beat is taken.

dw stream
---------

An AXI4-Stream master. At the end of each tile it sends 4,096 beats, column 0
first. Beat j holds dgamma of column j in dw_tdata[31:0] and dbeta of column j
in dw_tdata[63:32], in FP32. dw_tlast is set on beat 4,095. The drain of a
tile starts when pass one of its last row is complete and may continue into
the first row of the next tile. While the drain has not read the
accumulator words of a data beat's columns, the first row of the next tile
does not accept that beat at the port, so a throttled dw stream throttles the
row stream, and no accepted beat waits for the drain.
dw beats obey the same holding rule as dx beats.

Control registers
-----------------

An AXI4-Lite slave on clk_ctl with a 12-bit byte address and 32-bit data.
Accesses are to whole words: address bits [1:0] are ignored, and ctl_wstrb is
taken as all ones. A write is performed when both its address and its data
have been taken, which may happen at the same edge or at different edges.
One write and one read may be outstanding at a time. An address that holds
no register reads zero and ignores writes, with OKAY. A write to a core
register decided at clk_ctl edge m acts in the core cycle that ends at clk
edge m + 4, its cycle in the outcome table, and a read of a core register
whose address is taken at edge m returns it as it stands after clk edge
m + 4. A write to IRQ_ENABLE decided at edge m takes effect at edge m + 2, and
a read of ID or IRQ_ENABLE whose address is taken at edge m returns it as it
stands after edge m.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - control
     - 0x4E425502
     - [31:8] 0x4E4255, [7:0] LANES
   * - 0x004
     - STATUS
     - W1C
     - core
     - 0
     - [0] TILE_DONE, [1] SATURATED, [2] reserved (0 in A0, NONFINITE in B1)
   * - 0x008
     - IRQ_ENABLE
     - RW
     - control
     - 0
     - [0] TILE_DONE enable, [1] error enable (SATURATED, and NONFINITE in
       B1)
   * - 0x00C
     - LAST_CONTEXT
     - RO
     - core
     - 0
     - [4:0] context of the last completed tile
   * - 0x010
     - LAST_SCALE
     - RO
     - core
     - 0x3F800000
     - scale applied to the last completed tile, FP32
   * - 0x100 + 8c
     - CTX_FORMAT[c]
     - RW
     - core
     - 0
     - [0] x, [1] dy, [2] dx: 0 E4M3, 1 E5M2
   * - 0x104 + 8c
     - CTX_SCALE[c]
     - RW
     - core
     - 0x3F800000
     - scale for the next tile of context c, FP32 power of two

Unused bits read zero. CTX_SCALE holds only an exponent. A write keeps bits
[30:23] and reads back as {0, exponent, 23 zeros}. A written exponent of 0 is
stored as 1 and one of 255 as 254. CTX_SCALE is the scale for the next tile
of the context: the tile-end update replaces it, and the scale that a finished
tile used is in LAST_SCALE.

ctl_irq is high while (STATUS[1:0] & IRQ_ENABLE[1:0]) is not zero, one
clk_ctl cycle later, and low while the control domain is in reset. In B1,
STATUS[2] & IRQ_ENABLE[1] raises it too.

Status and events
~~~~~~~~~~~~~~~~~

TILE_DONE is set when a tile's scale update is complete: the tile's last dx
has been quantized, its amax is in the history and CTX_SCALE of its context
holds the next scale. LAST_CONTEXT and LAST_SCALE take their new values in the
same cycle. The tile's dw drain may still be running. SATURATED is set when a
dx of any tile saturates. Each bit stays set until it is cleared by writing
one to it.

NONFINITE (B1)
~~~~~~~~~~~~~~

In B1, NONFINITE is set in the core cycle after a dx beat enters the
quantizer with a NaN or infinite dx (exponent field 255) in any lane. Like
the other bits it is cleared by writing one to it, is kept set by an event in
the cycle of its clear, and is cleared by a core reset alone. It is read as
STATUS[2]. The running amax of B1 leaves such dx out (specification, section
Respin B1). Nothing else changes at the ports or registers, and A0 reads
STATUS[2] as zero.

Outcomes on shared resources
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write-one-to-clear of a status bit in the core cycle in which the
       same event sets it again
     - the bit stays set
   * - control write to CTX_SCALE[c] in the core cycle in which the tile-end
       update of context c writes it
     - the control write wins; the history entry is written as usual
   * - control write to CTX_SCALE[c] or CTX_FORMAT[c] while a tile of
       context c is running
     - applies from the next tile that takes it (Tiles and contexts in the
       specification); the tile-end update replaces a scale written earlier
       in the same tile, unless the history maximum is zero, which leaves the
       written scale
   * - AXI4-Lite access to a core register (STATUS, LAST_CONTEXT,
       LAST_SCALE, CTX_FORMAT, CTX_SCALE) while the core is in reset
     - SLVERR; a read returns zero and a write has no effect. ID and
       IRQ_ENABLE answer normally
   * - gamma load right after a tile's last row
     - taken during that row's pass two; the last row uses the old gamma
   * - dw drain against the next tile's first row
     - a data beat of that row is accepted only once the drain has read its
       words; the row stream is throttled when dw is
   * - read of STATUS in the cycle an event sets a bit
     - either value may be returned; the bit is set from the next read on

Whether a core register access sees the core in reset is decided at the
clk_ctl edge at which the read address is taken, or at which the later of a
write's address and data is taken. The core is in reset there if rst_n was
sampled low at the clk edge one core cycle earlier.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Core reset (rst_n)
     - Control reset (ctl_rst_n)
   * - ready and valid outputs of the domain
     - low while in reset
     - low while in reset
   * - rows, tiles, drains in progress
     - abandoned; the next header starts a new tile
     - unchanged
   * - dx and dw beats not yet sent
     - dropped
     - unchanged
   * - context table, STATUS, LAST_CONTEXT, LAST_SCALE
     - reset values
     - unchanged
   * - amax history and pointers
     - zeroed by a 256-cycle sweep after the reset ends; row_tready stays
       low during the sweep
     - unchanged
   * - gamma store
     - unchanged; the load pointer returns to column 0
     - unchanged
   * - AXI4-Lite transaction in progress
     - completes; core registers answer SLVERR while the core is in reset
     - dropped, with no response, a write taken at the edge that samples
       ctl_rst_n low included
   * - IRQ_ENABLE
     - unchanged
     - zero
   * - ctl_irq
     - falls with STATUS
     - low

In the first cycle after a reset ends, the domain's inputs are sampled as
usual. A row beat offered then is accepted once the history sweep ends, and
an AXI4-Lite access offered then completes normally.
