`timescale 1ns/1ps

module ports_tb;

  localparam int GAMMA_BEATS = 1024;
  localparam int ROW_BEATS = 1024;
  localparam int COLUMNS = 4096;
  localparam int ROWS = 2;
  localparam int HEADER_A = GAMMA_BEATS;
  localparam int HEADER_B = HEADER_A + 1 + ROW_BEATS;
  localparam int STREAM_BEATS = HEADER_B + 1 + ROW_BEATS;
  localparam int DX_BEATS = ROWS * ROW_BEATS;
  localparam int DW_BEATS = ROWS * COLUMNS;
  localparam int TURNAROUND_LIMIT = 40;
  localparam int PASS_CYCLE_LIMIT = 200000;
  localparam int MAX_ERRORS = 40;
  localparam int PASS_ONE_GAP = 16;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [31:0] ID_UPPER = 32'h4e42_5500;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [2:0] WRITTEN_FORMAT = 3'd5;

  // row A: context 1, last row of its tile; row B: context 2, last row of its tile
  localparam logic [4:0] CONTEXT_A = 5'd1;
  localparam logic [4:0] CONTEXT_B = 5'd2;

  // dw_tready modes
  localparam int DW_HIGH = 0;
  localparam int DW_QUARTER = 1;
  localparam int DW_STOP = 2;
  localparam int DW_RANDOM = 3;
  localparam int STOP_CYCLES = 300;

  // CTX_FORMAT[2] write modes
  localparam int WRITE_NONE = 0;
  localparam int WRITE_AFTER_FIRST_BEAT = 1;
  localparam int WRITE_BEFORE_HEADER = 2;

  // ports
  logic clk;
  logic clk_ctl;
  logic rst_n;
  logic ctl_rst_n;
  logic [63:0] row_tdata;
  logic [7:0] row_tuser;
  logic row_tvalid;
  logic row_tlast;
  wire row_tready;
  wire [31:0] dx_tdata;
  wire dx_tvalid;
  wire dx_tlast;
  logic dx_tready;
  wire [63:0] dw_tdata;
  wire dw_tvalid;
  wire dw_tlast;
  logic dw_tready;
  logic [11:0] ctl_awaddr;
  logic ctl_awvalid;
  wire ctl_awready;
  logic [31:0] ctl_wdata;
  logic [3:0] ctl_wstrb;
  logic ctl_wvalid;
  wire ctl_wready;
  wire [1:0] ctl_bresp;
  wire ctl_bvalid;
  logic ctl_bready;
  logic [11:0] ctl_araddr;
  logic ctl_arvalid;
  wire ctl_arready;
  wire [31:0] ctl_rdata;
  wire [1:0] ctl_rresp;
  wire ctl_rvalid;
  logic ctl_rready;
  wire ctl_irq;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  nbu dut (
    .clk(clk),
    .clk_ctl(clk_ctl),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .row_tdata(row_tdata),
    .row_tuser(row_tuser),
    .row_tvalid(row_tvalid),
    .row_tready(row_tready),
    .row_tlast(row_tlast),
    .dx_tdata(dx_tdata),
    .dx_tvalid(dx_tvalid),
    .dx_tready(dx_tready),
    .dx_tlast(dx_tlast),
    .dw_tdata(dw_tdata),
    .dw_tvalid(dw_tvalid),
    .dw_tready(dw_tready),
    .dw_tlast(dw_tlast),
    .ctl_awaddr(ctl_awaddr),
    .ctl_awvalid(ctl_awvalid),
    .ctl_awready(ctl_awready),
    .ctl_wdata(ctl_wdata),
    .ctl_wstrb(ctl_wstrb),
    .ctl_wvalid(ctl_wvalid),
    .ctl_wready(ctl_wready),
    .ctl_bresp(ctl_bresp),
    .ctl_bvalid(ctl_bvalid),
    .ctl_bready(ctl_bready),
    .ctl_araddr(ctl_araddr),
    .ctl_arvalid(ctl_arvalid),
    .ctl_arready(ctl_arready),
    .ctl_rdata(ctl_rdata),
    .ctl_rresp(ctl_rresp),
    .ctl_rvalid(ctl_rvalid),
    .ctl_rready(ctl_rready),
    .ctl_irq(ctl_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection
  string test_name;
  int unsigned seed;
  int unsigned data_seed;
  int dw_percent;
  int write_delay;
  // initial values at the declaration: one simulator folded assignments made before the run's task calls
  int errors = 0;
  int lanes = 0;
  string failures = "";

  // clocks and sampling points
  real period_ns;
  real quarter_ns;
  int unsigned cycle;
  bit row_fire;
  bit dx_fire;
  bit dw_fire;
  bit aw_fire;
  bit w_fire;
  bit b_fire;
  bit ar_fire;
  bit r_fire;
  event clk_drive;
  event clk_sample;
  event ctl_drive;
  event ctl_sample;

  // stimulus, the same in every pass
  logic [63:0] stream_data [0:STREAM_BEATS-1];
  logic [7:0] stream_user [0:STREAM_BEATS-1];
  bit stream_last [0:STREAM_BEATS-1];

  // pass state
  int pass;
  bit pass_active;
  int dw_mode;
  int unsigned dw_seed;
  int row_next;
  int row_limit;
  bit row_pending;
  int dx_count;
  int dw_count;
  int extra_dx;
  int extra_dw;
  bit dw_holding;
  logic [64:0] dw_held;
  bit dx_holding;
  logic [32:0] dx_held;

  // events of each pass, as clk edge numbers (0 = not seen)
  int unsigned release_edge [0:1];
  int unsigned accept_edge [0:1][0:STREAM_BEATS-1];
  int unsigned dx_first_valid [0:1][0:ROWS-1];
  int unsigned dx_last_edge [0:1][0:ROWS-1];
  int unsigned dw_first_edge [0:1][0:ROWS-1];
  int unsigned dw_last_edge [0:1][0:ROWS-1];
  int unsigned write_address_edge [0:1];
  int unsigned write_data_edge [0:1];
  int unsigned write_response_edge [0:1];
  int dw_ready_cycles [0:1];
  int dw_stalled_cycles [0:1];

  // drain interlock probe (the block's drain state, read inside it): row
  // B's data beat b may be accepted only after tile A's drain has started
  // and has read words 2b and 2b + 1 (drain count 2b + 2, or drain ended)
  bit drain_started [0:1];
  int interlock_misses [0:1];

  // captured output streams of each pass
  logic [32:0] dx_seen [0:1][0:DX_BEATS-1];
  logic [64:0] dw_seen [0:1][0:DW_BEATS-1];

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    quarter_ns = period_ns / 4.0;
    clk = 1'b0;
    clk_ctl = 1'b0;
    cycle = 0;
    #(2.0 * quarter_ns);
    forever begin
      clk = 1'b1;
      clk_ctl = !clk_ctl;
      cycle = cycle + 1;
      #(quarter_ns);
      -> clk_drive;
      if (clk_ctl)
        -> ctl_drive;
      #(quarter_ns);
      clk = 1'b0;
      #(quarter_ns);
      sample_fires();
      -> clk_sample;
      if (!clk_ctl)
        -> ctl_sample;
      #(quarter_ns);
    end
  end

  function automatic void sample_fires();
    row_fire = (row_tvalid === 1'b1) && (row_tready === 1'b1);
    dx_fire = (dx_tvalid === 1'b1) && (dx_tready === 1'b1);
    dw_fire = (dw_tvalid === 1'b1) && (dw_tready === 1'b1);
    aw_fire = (ctl_awvalid === 1'b1) && (ctl_awready === 1'b1);
    w_fire = (ctl_wvalid === 1'b1) && (ctl_wready === 1'b1);
    b_fire = (ctl_bvalid === 1'b1) && (ctl_bready === 1'b1);
    ar_fire = (ctl_arvalid === 1'b1) && (ctl_arready === 1'b1);
    r_fire = (ctl_rvalid === 1'b1) && (ctl_rready === 1'b1);
  endfunction

  // reporting
  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (failures == "")
      failures = text;
    else if (errors <= 4)
      failures = {failures, "; ", text};
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("PORTS PASS");
    else begin
      $display("PORTS FAIL: %s", failures);
      $error("PORTS FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // cycles of a pass on the scale of the first pass, whose reset is the power-up reset
  function automatic int shown(input int p, input int unsigned edge_number);
    if (edge_number == 0)
      return -1;
    return int'(edge_number) - int'(release_edge[p]) + int'(release_edge[0]);
  endfunction

  // stimulus
  function automatic logic [7:0] fp8_code(inout int unsigned state);
    int unsigned draw;
    draw = next_random(state);
    // magnitudes 0x20 to 0x57 are finite in E4M3 (0.125 to 15) and in E5M2 (2^-7 to 112)
    return {draw[16], 7'(7'h20 + 7'(draw % 56))};
  endfunction

  function automatic logic [31:0] header_word(inout int unsigned state, input bit rstd);
    int unsigned draw;
    draw = next_random(state);
    // mean within 2^-7 to 2^-3 of either sign, rstd from 0.5 to 2
    if (rstd)
      return {1'b0, 8'(8'd126 + 8'(draw % 2)), draw[31:9]};
    return {draw[1], 8'(8'd120 + 8'(draw % 4)), draw[31:9]};
  endfunction

  function automatic void build_stream();
    int unsigned state;
    int unsigned draw;
    int index;
    state = 32'h2545_f491 ^ (data_seed * 32'd2654435761);
    if (state == 0)
      state = 1;
    for (int b = 0; b < GAMMA_BEATS; b++) begin
      for (int k = 0; k < 4; k++) begin
        draw = next_random(state);
        // gamma from 0.5 to 2, BF16
        stream_data[b][16*k +: 16] = {1'b0, 8'(8'd126 + 8'(draw % 2)), draw[15:9]};
      end
      stream_user[b] = 8'd1;
      stream_last[b] = 1'b0;
    end
    for (int r = 0; r < ROWS; r++) begin
      index = r == 0 ? HEADER_A : HEADER_B;
      stream_data[index] = {header_word(state, 1'b1), header_word(state, 1'b0)};
      stream_user[index] = {r == 0 ? CONTEXT_A : CONTEXT_B, 1'b1, 2'd2};
      stream_last[index] = 1'b0;
      for (int b = 0; b < ROW_BEATS; b++) begin
        for (int k = 0; k < 4; k++) begin
          stream_data[index + 1 + b][16*k +: 8] = fp8_code(state);
          stream_data[index + 1 + b][16*k + 8 +: 8] = fp8_code(state);
        end
        stream_user[index + 1 + b] = 8'd0;
        stream_last[index + 1 + b] = (b == ROW_BEATS - 1);
      end
    end
  endfunction

  // row stream master: a beat is offered in every cycle while one is left below the limit
  always @(clk_drive) begin
    if (!row_pending) begin
      if (pass_active && row_next < row_limit) begin
        row_tdata = stream_data[row_next];
        row_tuser = stream_user[row_next];
        row_tlast = stream_last[row_next];
        row_tvalid = 1'b1;
        row_pending = 1'b1;
      end else begin
        row_tvalid = 1'b0;
        row_tdata = 64'd0;
        row_tuser = 8'd0;
        row_tlast = 1'b0;
      end
    end
  end

  // dw back-pressure; a value driven here is sampled at edge cycle + 1
  always @(clk_drive) begin
    int unsigned draw;
    int unsigned row_a_end;
    int unsigned row_b_end;
    row_a_end = accept_edge[pass][HEADER_A + ROW_BEATS];
    row_b_end = accept_edge[pass][HEADER_B + ROW_BEATS];
    dx_tready = 1'b1;
    case (dw_mode)
      DW_QUARTER, DW_STOP: begin
        if (row_a_end == 0)
          dw_tready = 1'b1;
        else if (dw_mode == DW_STOP && row_b_end != 0 && cycle >= row_b_end && cycle < row_b_end + STOP_CYCLES)
          dw_tready = 1'b0;
        else
          dw_tready = ((cycle - row_a_end) % 4) == 0;
      end
      DW_RANDOM: begin
        draw = next_random(dw_seed);
        dw_tready = (draw % 100) < dw_percent;
      end
      default: dw_tready = 1'b1;
    endcase
  end

  // stream checks and capture at every clk edge
  always @(clk_sample) begin
    int unsigned edge_number;
    int row;
    edge_number = cycle + 1;
    if (pass_active) begin
      if ($isunknown({row_tready, dx_tvalid, dw_tvalid}) && rst_n === 1'b1 && edge_number > release_edge[pass] + 1)
        fail("row_tready, dx_tvalid or dw_tvalid unknown");
      if (dx_holding && (dx_tvalid !== 1'b1 || {dx_tlast, dx_tdata} !== dx_held))
        fail($sformatf("dx beat %0d withdrawn or changed before it was taken", dx_count));
      if (dw_holding && (dw_tvalid !== 1'b1 || {dw_tlast, dw_tdata} !== dw_held))
        fail($sformatf("dw beat %0d withdrawn or changed before it was taken", dw_count));
      if (dw_tready === 1'b1)
        dw_ready_cycles[pass] = dw_ready_cycles[pass] + 1;
      else if (dw_tvalid === 1'b1)
        dw_stalled_cycles[pass] = dw_stalled_cycles[pass] + 1;
      if (accept_edge[pass][HEADER_B - 1] != 0 && dut.drain_busy === 1'b1)
        drain_started[pass] = 1'b1;
      if (row_fire && row_next > HEADER_B && row_next <= HEADER_B + ROW_BEATS) begin
        automatic int beat = row_next - HEADER_B - 1;
        if (!drain_started[pass] || (dut.drain_busy === 1'b1 && int'(dut.drain_count) < 2 * beat + 2)) begin
          interlock_misses[pass] = interlock_misses[pass] + 1;
          fail($sformatf("row B data beat %0d accepted with tile A's drain %s", beat,
                         drain_started[pass] ? $sformatf("at count %0d", dut.drain_count) : "not started"));
        end
      end
      if (row_fire) begin
        accept_edge[pass][row_next] = edge_number;
        row_next = row_next + 1;
        row_pending = 1'b0;
      end
      if (dx_tvalid === 1'b1 && dx_count < DX_BEATS && dx_count % ROW_BEATS == 0) begin
        row = dx_count / ROW_BEATS;
        if (dx_first_valid[pass][row] == 0)
          dx_first_valid[pass][row] = edge_number;
      end
      if (dx_fire) begin
        if (dx_count < DX_BEATS) begin
          dx_seen[pass][dx_count] = {dx_tlast, dx_tdata};
          if ($isunknown({dx_tlast, dx_tdata}))
            fail($sformatf("dx beat %0d unknown: %b %h", dx_count, dx_tlast, dx_tdata));
          if (dx_tlast !== (dx_count % ROW_BEATS == ROW_BEATS - 1))
            fail($sformatf("dx beat %0d has dx_tlast %b", dx_count, dx_tlast));
          if (dx_count % ROW_BEATS == ROW_BEATS - 1)
            dx_last_edge[pass][dx_count / ROW_BEATS] = edge_number;
          dx_count = dx_count + 1;
        end else
          extra_dx = extra_dx + 1;
      end
      if (dw_fire) begin
        if (dw_count < DW_BEATS) begin
          dw_seen[pass][dw_count] = {dw_tlast, dw_tdata};
          if ($isunknown({dw_tlast, dw_tdata}))
            fail($sformatf("dw beat %0d unknown: %b %h", dw_count, dw_tlast, dw_tdata));
          if (dw_tlast !== (dw_count % COLUMNS == COLUMNS - 1))
            fail($sformatf("dw beat %0d has dw_tlast %b", dw_count, dw_tlast));
          if (dw_count % COLUMNS == 0)
            dw_first_edge[pass][dw_count / COLUMNS] = edge_number;
          if (dw_count % COLUMNS == COLUMNS - 1)
            dw_last_edge[pass][dw_count / COLUMNS] = edge_number;
          dw_count = dw_count + 1;
        end else
          extra_dw = extra_dw + 1;
      end
      dx_holding = (dx_tvalid === 1'b1) && !dx_fire;
      dx_held = {dx_tlast, dx_tdata};
      dw_holding = (dw_tvalid === 1'b1) && !dw_fire;
      dw_held = {dw_tlast, dw_tdata};
    end
  end

  // AXI4-Lite master; an access starts at the next clk_ctl edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int unsigned deadline;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'bxx;
    deadline = cycle + 2000;
    @(ctl_drive);
    forever begin
      ctl_awaddr = address;
      ctl_awvalid = !address_done;
      ctl_wdata = data;
      ctl_wstrb = 4'hf;
      ctl_wvalid = !data_done;
      ctl_bready = 1'b1;
      @(ctl_sample);
      if (aw_fire) begin
        address_done = 1'b1;
        write_address_edge[pass] = cycle + 1;
      end
      if (w_fire) begin
        data_done = 1'b1;
        write_data_edge[pass] = cycle + 1;
      end
      if (b_fire) begin
        response = ctl_bresp;
        write_response_edge[pass] = cycle + 1;
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("write to %h not answered", address));
        break;
      end
      @(ctl_drive);
    end
    @(ctl_drive);
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    int unsigned deadline;
    address_done = 1'b0;
    data = 32'hxxxx_xxxx;
    response = 2'bxx;
    deadline = cycle + 2000;
    @(ctl_drive);
    forever begin
      ctl_araddr = address;
      ctl_arvalid = !address_done;
      ctl_rready = 1'b1;
      @(ctl_sample);
      if (ar_fire)
        address_done = 1'b1;
      if (r_fire && address_done) begin
        data = ctl_rdata;
        response = ctl_rresp;
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("read of %h not answered", address));
        break;
      end
      @(ctl_drive);
    end
    @(ctl_drive);
    ctl_arvalid = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY || data !== expected)
      fail($sformatf("%s: read of %h gave %h with response %0d, expected %h with OKAY",
                     what, address, data, response, expected));
  endtask

  function automatic logic [11:0] format_address(input logic [4:0] context_number);
    return 12'h100 + 12'(8 * int'(context_number));
  endfunction

  // one pass: both resets, the sweep, the gamma load and rows A and B, with the dw mode and the write of the pass
  task automatic run_pass(input int number, input int mode, input int write_mode);
    logic [31:0] id;
    logic [1:0] response;
    pass = number;
    dw_mode = mode;
    dw_seed = 32'hc2b2_ae35 ^ (seed * 32'd69069);
    if (dw_seed == 0)
      dw_seed = 1;
    row_next = 0;
    row_pending = 1'b0;
    dx_count = 0;
    dw_count = 0;
    extra_dx = 0;
    extra_dw = 0;
    dx_holding = 1'b0;
    dw_holding = 1'b0;
    dw_ready_cycles[pass] = 0;
    dw_stalled_cycles[pass] = 0;
    write_address_edge[pass] = 0;
    write_data_edge[pass] = 0;
    write_response_edge[pass] = 0;
    for (int i = 0; i < STREAM_BEATS; i++)
      accept_edge[pass][i] = 0;
    for (int r = 0; r < ROWS; r++) begin
      dx_first_valid[pass][r] = 0;
      dx_last_edge[pass][r] = 0;
      dw_first_edge[pass][r] = 0;
      dw_last_edge[pass][r] = 0;
    end
    row_limit = write_mode == WRITE_BEFORE_HEADER ? HEADER_B : STREAM_BEATS;

    // both resets for eight clk_ctl cycles, released at a clk_ctl edge
    pass_active = 1'b0;
    @(ctl_drive);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (8) @(ctl_drive);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    release_edge[pass] = cycle;
    pass_active = 1'b1;

    axi_read(ID_ADDRESS, id, response);
    if (response !== OKAY || id[31:8] !== ID_UPPER[31:8])
      fail($sformatf("ID reads %h with response %0d", id, response));
    else
      lanes = int'(id[7:0]);
    expect_register(format_address(CONTEXT_A), 32'd0, "CTX_FORMAT[1] after reset");
    expect_register(format_address(CONTEXT_B), 32'd0, "CTX_FORMAT[2] after reset");

    if (write_mode == WRITE_AFTER_FIRST_BEAT) begin
      // the write completes about write_delay cycles after row B's first data beat is accepted
      while (accept_edge[pass][HEADER_B + 1] == 0 && cycle < release_edge[pass] + PASS_CYCLE_LIMIT)
        @(clk_sample);
      while (cycle + 6 < accept_edge[pass][HEADER_B + 1] + write_delay)
        @(clk_sample);
      axi_write(format_address(CONTEXT_B), {29'd0, WRITTEN_FORMAT}, response);
      if (response !== OKAY)
        fail($sformatf("CTX_FORMAT[2] write answered %0d, not OKAY", response));
      expect_register(format_address(CONTEXT_B), {29'd0, WRITTEN_FORMAT}, "CTX_FORMAT[2] after the write");
    end else if (write_mode == WRITE_BEFORE_HEADER) begin
      // during row A's pass one; row B's header waits for the response
      while (accept_edge[pass][HEADER_A + 1000] == 0 && cycle < release_edge[pass] + PASS_CYCLE_LIMIT)
        @(clk_sample);
      axi_write(format_address(CONTEXT_B), {29'd0, WRITTEN_FORMAT}, response);
      if (response !== OKAY)
        fail($sformatf("CTX_FORMAT[2] write answered %0d, not OKAY", response));
      row_limit = STREAM_BEATS;
      expect_register(format_address(CONTEXT_B), {29'd0, WRITTEN_FORMAT}, "CTX_FORMAT[2] after the write");
    end

    while ((row_next < STREAM_BEATS || dx_count < DX_BEATS || dw_count < DW_BEATS)
           && cycle < release_edge[pass] + PASS_CYCLE_LIMIT)
      @(clk_sample);
    if (row_next < STREAM_BEATS || dx_count < DX_BEATS || dw_count < DW_BEATS)
      fail($sformatf("pass %0d timed out after %0d cycles: row beats %0d of %0d, dx %0d of %0d, dw %0d of %0d",
                     pass, PASS_CYCLE_LIMIT, row_next, STREAM_BEATS, dx_count, DX_BEATS, dw_count, DW_BEATS));
    repeat (200) @(clk_sample);
    if (extra_dx != 0 || extra_dw != 0)
      fail($sformatf("pass %0d: %0d dx and %0d dw beats beyond the expected ones", pass, extra_dx, extra_dw));
    pass_active = 1'b0;
    report_pass(write_mode);
  endtask

  function automatic int turnaround(input int p, input int row);
    int unsigned last_beat;
    last_beat = accept_edge[p][(row == 0 ? HEADER_A : HEADER_B) + ROW_BEATS];
    if (last_beat == 0 || dx_first_valid[p][row] == 0)
      return -1;
    return int'(dx_first_valid[p][row]) - int'(last_beat);
  endfunction

  // row B's data beats taken while row A's pass two runs wait in the port; the first beat after a gap of more
  // than PASS_ONE_GAP cycles is taken once row B's pass one has started
  function automatic int resumed_beat(input int p);
    for (int b = 1; b < ROW_BEATS; b++)
      if (accept_edge[p][HEADER_B + 1 + b] != 0
          && accept_edge[p][HEADER_B + 1 + b] > accept_edge[p][HEADER_B + b] + PASS_ONE_GAP)
        return b;
    return -1;
  endfunction

  function automatic void report_pass(input int write_mode);
    string label;
    int value;
    int resumed;
    label = pass == 0 ? "test" : "reference";
    $display("%s: cycles from the power-up reset (release at %0d), dw mode %0d, %0d dw ready cycles, %0d dw stalled cycles",
             label, release_edge[0], dw_mode, dw_ready_cycles[pass], dw_stalled_cycles[pass]);
    $display("%s:   gamma load accepted %0d to %0d", label, shown(pass, accept_edge[pass][0]),
             shown(pass, accept_edge[pass][GAMMA_BEATS - 1]));
    $display("%s:   row A header %0d, data beat 0 %0d, beat 1 %0d, beat 1023 %0d", label,
             shown(pass, accept_edge[pass][HEADER_A]), shown(pass, accept_edge[pass][HEADER_A + 1]),
             shown(pass, accept_edge[pass][HEADER_A + 2]), shown(pass, accept_edge[pass][HEADER_A + ROW_BEATS]));
    resumed = resumed_beat(pass);
    $display("%s:   row B header %0d, data beat 0 %0d, beat 1 %0d, beat %0d (first after the wait for pass one) %0d, beat 1023 %0d",
             label, shown(pass, accept_edge[pass][HEADER_B]), shown(pass, accept_edge[pass][HEADER_B + 1]),
             shown(pass, accept_edge[pass][HEADER_B + 2]), resumed,
             resumed < 0 ? -1 : shown(pass, accept_edge[pass][HEADER_B + 1 + resumed]),
             shown(pass, accept_edge[pass][HEADER_B + ROW_BEATS]));
    for (int r = 0; r < ROWS; r++)
      $display("%s:   row %s first dx valid %0d, last dx %0d; tile %s first dw %0d, last dw %0d", label,
               r == 0 ? "A" : "B", shown(pass, dx_first_valid[pass][r]), shown(pass, dx_last_edge[pass][r]),
               r == 0 ? "A" : "B", shown(pass, dw_first_edge[pass][r]), shown(pass, dw_last_edge[pass][r]));
    if (write_mode != WRITE_NONE)
      $display("%s:   CTX_FORMAT[2] = %0d: address taken %0d, data taken %0d, response %0d", label, WRITTEN_FORMAT,
               shown(pass, write_address_edge[pass]), shown(pass, write_data_edge[pass]),
               shown(pass, write_response_edge[pass]));
    for (int r = 0; r < ROWS; r++) begin
      value = turnaround(pass, r);
      $display("%s:   turnaround row %s %0d cycles", label, r == 0 ? "A" : "B", value);
      if (value < 0)
        fail($sformatf("%s: no turnaround measured for row %s", label, r == 0 ? "A" : "B"));
      else if (value > TURNAROUND_LIMIT)
        fail($sformatf("%s: turnaround of row %s %0d cycles, limit %0d", label, r == 0 ? "A" : "B", value,
                       TURNAROUND_LIMIT));
    end
  endfunction

  // beats of one row or tile that differ between the run and the reference
  function automatic int dx_differences(input int row, input bit show);
    int count;
    count = 0;
    for (int b = row * ROW_BEATS; b < (row + 1) * ROW_BEATS; b++)
      if (dx_seen[0][b] !== dx_seen[1][b]) begin
        if (show && count < 3)
          $display("  row %s dx beat %0d: run %h, reference %h", row == 0 ? "A" : "B", b % ROW_BEATS,
                   dx_seen[0][b][31:0], dx_seen[1][b][31:0]);
        count = count + 1;
      end
    return count;
  endfunction

  function automatic int dw_differences(input int tile, input bit show);
    int count;
    count = 0;
    for (int j = tile * COLUMNS; j < (tile + 1) * COLUMNS; j++)
      if (dw_seen[0][j] !== dw_seen[1][j]) begin
        if (show && count < 3)
          $display("  tile %s dw column %0d: run %h, reference %h", tile == 0 ? "A" : "B", j % COLUMNS,
                   dw_seen[0][j][63:0], dw_seen[1][j][63:0]);
        count = count + 1;
      end
    return count;
  endfunction

  task automatic compare_runs(input bit expect_b_changed);
    int dx_a;
    int dx_b;
    int dw_a;
    int dw_b;
    dx_a = dx_differences(0, 1'b1);
    dx_b = dx_differences(1, 1'b1);
    dw_a = dw_differences(0, 1'b1);
    dw_b = dw_differences(1, 1'b1);
    $display("compare: beats that differ from the reference: row A dx %0d of %0d, row B dx %0d of %0d, tile A dw %0d of %0d, tile B dw %0d of %0d",
             dx_a, ROW_BEATS, dx_b, ROW_BEATS, dw_a, COLUMNS, dw_b, COLUMNS);
    if (dx_a != 0 || dw_a != 0)
      fail($sformatf("row A or tile A differs from the reference (%0d dx, %0d dw beats)", dx_a, dw_a));
    if (expect_b_changed) begin
      if (dx_b == 0 || dw_b == 0)
        fail($sformatf("the write before row B's header left row B's dx (%0d beats differ) or tile B's dw (%0d) as in the reference",
                       dx_b, dw_b));
    end else if (dx_b != 0 || dw_b != 0)
      fail($sformatf("row B dx %0d of %0d beats and tile B dw %0d of %0d beats differ from the reference",
                     dx_b, ROW_BEATS, dw_b, COLUMNS));
  endtask

  // the write must land between row B's first data beat at the port and row B's pass one
  function automatic void check_late_write();
    int unsigned first_beat;
    int unsigned pass_one_beat;
    int resumed;
    first_beat = accept_edge[0][HEADER_B + 1];
    resumed = resumed_beat(0);
    pass_one_beat = resumed < 0 ? 0 : accept_edge[0][HEADER_B + 1 + resumed];
    $display("formats_write: write completed %0d cycles after row B's data beat 0 was accepted, %0d cycles before row B's data beat %0d",
             int'(write_response_edge[0]) - int'(first_beat), int'(pass_one_beat) - int'(write_response_edge[0]), resumed);
    if (write_address_edge[0] <= first_beat || write_data_edge[0] <= first_beat)
      fail("cannot judge: the CTX_FORMAT[2] write was taken before row B's first data beat");
    if (write_response_edge[0] == 0 || pass_one_beat == 0 || write_response_edge[0] + PASS_ONE_GAP >= pass_one_beat)
      fail("cannot judge: the CTX_FORMAT[2] write did not complete before row B's pass one");
  endfunction

  function automatic void check_early_write();
    $display("formats_before: write completed %0d cycles before row B's header was accepted",
             int'(accept_edge[0][HEADER_B]) - int'(write_response_edge[0]));
    if (write_response_edge[0] == 0 || write_response_edge[0] >= accept_edge[0][HEADER_B])
      fail("cannot judge: the CTX_FORMAT[2] write did not complete before row B's header");
  endfunction

  initial begin
    pass = 0;
    pass_active = 1'b0;
    dw_mode = DW_HIGH;
    dw_seed = 1;
    row_next = 0;
    row_limit = 0;
    row_pending = 1'b0;
    dx_count = 0;
    dw_count = 0;
    extra_dx = 0;
    extra_dw = 0;
    dx_holding = 1'b0;
    dw_holding = 1'b0;
    for (int p = 0; p < 2; p++) begin
      release_edge[p] = 0;
      drain_started[p] = 1'b0;
      interlock_misses[p] = 0;
      for (int i = 0; i < STREAM_BEATS; i++)
        accept_edge[p][i] = 0;
    end
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    row_tvalid = 1'b0;
    row_tdata = 64'd0;
    row_tuser = 8'd0;
    row_tlast = 1'b0;
    dx_tready = 1'b1;
    dw_tready = 1'b1;
    ctl_awaddr = 12'd0;
    ctl_awvalid = 1'b0;
    ctl_wdata = 32'd0;
    ctl_wstrb = 4'hf;
    ctl_wvalid = 1'b0;
    ctl_bready = 1'b1;
    ctl_araddr = 12'd0;
    ctl_arvalid = 1'b0;
    ctl_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 16'd0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "reference";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("data_seed=%d", data_seed))
      data_seed = 1;
    if (!$value$plusargs("dw_percent=%d", dw_percent))
      dw_percent = 50;
    if (!$value$plusargs("write_delay=%d", write_delay))
      write_delay = 100;
    build_stream();
    $display("ports_tb: test %s, seed %0d, data seed %0d, dw_percent %0d, period %0.4f ns", test_name, seed,
             data_seed, dw_percent, period_ns);

    // the run under test comes first, from the power-up reset; the reference follows a second reset
    if (test_name == "reference") begin
      run_pass(0, DW_HIGH, WRITE_NONE);
      run_pass(1, DW_HIGH, WRITE_NONE);
      compare_runs(1'b0);
    end else if (test_name == "formats_write") begin
      run_pass(0, DW_HIGH, WRITE_AFTER_FIRST_BEAT);
      run_pass(1, DW_HIGH, WRITE_NONE);
      check_late_write();
      compare_runs(1'b0);
    end else if (test_name == "formats_before") begin
      run_pass(0, DW_HIGH, WRITE_BEFORE_HEADER);
      run_pass(1, DW_HIGH, WRITE_NONE);
      check_early_write();
      compare_runs(1'b1);
    end else if (test_name == "turnaround_stop") begin
      run_pass(0, DW_STOP, WRITE_NONE);
      run_pass(1, DW_HIGH, WRITE_NONE);
      compare_runs(1'b0);
    end else if (test_name == "turnaround_quarter") begin
      run_pass(0, DW_QUARTER, WRITE_NONE);
      run_pass(1, DW_HIGH, WRITE_NONE);
      compare_runs(1'b0);
    end else if (test_name == "turnaround_random") begin
      if (dw_percent < 1 || dw_percent > 100)
        fail($sformatf("dw_percent %0d outside 1 to 100", dw_percent));
      else begin
        run_pass(0, DW_RANDOM, WRITE_NONE);
        run_pass(1, DW_HIGH, WRITE_NONE);
        compare_runs(1'b0);
      end
    end else
      fail($sformatf("unknown test %s", test_name));
    $display("ports_tb: %s, %0d lanes, turnaround A %0d B %0d, reference A %0d B %0d", test_name, lanes,
             turnaround(0, 0), turnaround(0, 1), turnaround(1, 0), turnaround(1, 1));
    finish_run();
  end

endmodule
