`timescale 1ns/1ps

module tile_gap_tb;

  localparam int GAMMA_BEATS = 1024;
  localparam int ROW_BEATS = 1024;
  localparam int COLUMNS = 4096;
  localparam int MAX_TILES = 16;
  localparam int TURNAROUND_LIMIT = 40;
  localparam int SETTLE_CYCLES = 20;
  localparam int BEAT_WAIT_LIMIT = 20000;
  localparam int TILE_CYCLE_LIMIT = 30000;
  localparam int RUN_CYCLE_LIMIT = 400000;
  localparam int MAX_ERRORS = 40;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] LAST_CONTEXT_ADDRESS = 12'h00c;
  localparam logic [11:0] LAST_SCALE_ADDRESS = 12'h010;
  localparam logic [31:0] ID_UPPER = 32'h4e42_5500;
  localparam logic [1:0] OKAY = 2'd0;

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
  int gap;
  string vectors;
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

  // vectors from the reference model
  int tile_count;
  logic [31:0] meta [0:1];
  logic [63:0] gamma_beats [0:GAMMA_BEATS-1];
  logic [103:0] tile_words [0:MAX_TILES-1];
  logic [71:0] row_beats [0:MAX_TILES*(ROW_BEATS+1)-1];
  logic [31:0] dx_expected [0:MAX_TILES*ROW_BEATS-1];
  logic [31:0] dx_previous [0:MAX_TILES*ROW_BEATS-1];
  logic [63:0] dw_expected [0:MAX_TILES*COLUMNS-1];
  logic [63:0] dw_previous [0:MAX_TILES*COLUMNS-1];

  // fields of a tile: core reset before it, context, CTX_FORMAT written, the previous tile's format (0 after
  // a reset), flags (bit 0 saturated, bit 1 non-finite), LAST_SCALE and the next CTX_SCALE
  function automatic bit tile_reset(input int k);
    return tile_words[k][96];
  endfunction

  function automatic logic [4:0] tile_context(input int k);
    return tile_words[k][92:88];
  endfunction

  function automatic logic [2:0] tile_format(input int k);
    return tile_words[k][82:80];
  endfunction

  function automatic logic [2:0] tile_previous(input int k);
    return tile_words[k][74:72];
  endfunction

  function automatic logic [1:0] tile_flags(input int k);
    return tile_words[k][65:64];
  endfunction

  function automatic logic [31:0] tile_scale(input int k);
    return tile_words[k][63:32];
  endfunction

  function automatic logic [31:0] tile_next_scale(input int k);
    return tile_words[k][31:0];
  endfunction

  // run state
  bit active;
  bit rst_n_at_edge;
  int unsigned core_release_edge;
  int dx_count;
  int dw_count;
  int extra_dx;
  int extra_dw;
  bit dw_holding;
  logic [64:0] dw_held;
  bit dx_holding;
  logic [32:0] dx_held;
  int unsigned write_address_edge;
  int unsigned write_data_edge;
  int unsigned write_response_edge;

  // events and figures of each tile, as clk edge numbers (0 = not seen)
  int unsigned release_edge [0:MAX_TILES-1];
  int unsigned write_taken_edge [0:MAX_TILES-1];
  int unsigned write_edge [0:MAX_TILES-1];
  int unsigned header_edge [0:MAX_TILES-1];
  int unsigned first_beat_edge [0:MAX_TILES-1];
  int unsigned last_beat_edge [0:MAX_TILES-1];
  int unsigned dx_first_valid [0:MAX_TILES-1];
  int unsigned dw_last_edge [0:MAX_TILES-1];
  int dx_wrong [0:MAX_TILES-1];
  int dx_as_previous [0:MAX_TILES-1];
  int dw_wrong [0:MAX_TILES-1];
  int dw_as_previous [0:MAX_TILES-1];
  int dx_distinct [0:MAX_TILES-1];
  int dw_distinct [0:MAX_TILES-1];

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
    else if (errors <= 2)
      failures = {failures, "; ", text};
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("TILE_GAP PASS");
    else begin
      $display("TILE_GAP FAIL: %s", failures);
      $error("TILE_GAP FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  // vectors
  function automatic int count_lines(input string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    count = 0;
    while ($fgets(line, handle) > 0)
      count = count + 1;
    $fclose(handle);
    return count;
  endfunction

  function automatic bit vector_file(input string name, input int lines);
    int count;
    count = count_lines({vectors, "/", name});
    if (count < 0) begin
      fail($sformatf("cannot run: no file %s/%s", vectors, name));
      return 1'b0;
    end
    if (count != lines) begin
      fail($sformatf("cannot run: %s/%s has %0d lines, %0d expected", vectors, name, count, lines));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_vectors();
    bit complete;
    if (!vector_file("meta.hex", 2))
      return 1'b0;
    meta[0] = 32'hxxxx_xxxx;
    meta[1] = 32'hxxxx_xxxx;
    $readmemh({vectors, "/meta.hex"}, meta);
    if ($isunknown(meta[1]) || meta[1] == 0 || meta[1] > MAX_TILES) begin
      fail($sformatf("cannot run: %s/meta.hex gives %h tiles", vectors, meta[1]));
      return 1'b0;
    end
    tile_count = int'(meta[1]);
    complete = vector_file("gamma.hex", GAMMA_BEATS);
    complete &= vector_file("tiles.hex", tile_count);
    complete &= vector_file("rows.hex", tile_count * (ROW_BEATS + 1));
    complete &= vector_file("dx.hex", tile_count * ROW_BEATS);
    complete &= vector_file("dx_wrong.hex", tile_count * ROW_BEATS);
    complete &= vector_file("dw.hex", tile_count * COLUMNS);
    complete &= vector_file("dw_wrong.hex", tile_count * COLUMNS);
    if (!complete)
      return 1'b0;
    $readmemh({vectors, "/gamma.hex"}, gamma_beats);
    $readmemh({vectors, "/tiles.hex"}, tile_words, 0, tile_count - 1);
    $readmemh({vectors, "/rows.hex"}, row_beats, 0, tile_count * (ROW_BEATS + 1) - 1);
    $readmemh({vectors, "/dx.hex"}, dx_expected, 0, tile_count * ROW_BEATS - 1);
    $readmemh({vectors, "/dx_wrong.hex"}, dx_previous, 0, tile_count * ROW_BEATS - 1);
    $readmemh({vectors, "/dw.hex"}, dw_expected, 0, tile_count * COLUMNS - 1);
    $readmemh({vectors, "/dw_wrong.hex"}, dw_previous, 0, tile_count * COLUMNS - 1);
    if ($isunknown(gamma_beats[GAMMA_BEATS - 1]) || $isunknown(tile_words[tile_count - 1])
        || $isunknown(row_beats[tile_count * (ROW_BEATS + 1) - 1]) || $isunknown(dx_expected[tile_count * ROW_BEATS - 1])
        || $isunknown(dx_previous[tile_count * ROW_BEATS - 1]) || $isunknown(dw_expected[tile_count * COLUMNS - 1])
        || $isunknown(dw_previous[tile_count * COLUMNS - 1])) begin
      fail($sformatf("cannot run: the vectors in %s did not load", vectors));
      return 1'b0;
    end

    // a tile can be judged only if the previous format changes some of its dx beats
    for (int k = 0; k < tile_count; k++) begin
      dx_distinct[k] = 0;
      dw_distinct[k] = 0;
      for (int b = k * ROW_BEATS; b < (k + 1) * ROW_BEATS; b++)
        if (dx_expected[b] !== dx_previous[b])
          dx_distinct[k] = dx_distinct[k] + 1;
      for (int j = k * COLUMNS; j < (k + 1) * COLUMNS; j++)
        if (dw_expected[j] !== dw_previous[j])
          dw_distinct[k] = dw_distinct[k] + 1;
      if (tile_format(k) == tile_previous(k) || dx_distinct[k] == 0) begin
        fail($sformatf("cannot judge: tile %0d gives the same dx beats in format %0d as in format %0d", k,
                       tile_format(k), tile_previous(k)));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // row stream master: a beat is held from the drive point until it is taken
  task automatic offer(input logic [63:0] data, input logic [7:0] user, input bit last, output int unsigned taken);
    int unsigned deadline;
    taken = 0;
    deadline = cycle + BEAT_WAIT_LIMIT;
    @(clk_drive);
    row_tdata = data;
    row_tuser = user;
    row_tlast = last;
    row_tvalid = 1'b1;
    forever begin
      @(clk_sample);
      if (row_fire) begin
        taken = cycle + 1;
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("row beat with tuser %h not taken within %0d cycles", user, BEAT_WAIT_LIMIT));
        break;
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(clk_drive);
      row_tvalid = 1'b0;
      row_tdata = 64'd0;
      row_tuser = 8'd0;
      row_tlast = 1'b0;
    end
  endtask

  // stream checks and capture at every clk edge
  always @(clk_sample) begin
    int unsigned edge_number;
    int tile;
    edge_number = cycle + 1;
    if (active) begin
      if (rst_n_at_edge === 1'b0 && (row_tready !== 1'b0 || dx_tvalid !== 1'b0 || dw_tvalid !== 1'b0))
        fail($sformatf("row_tready %b, dx_tvalid %b, dw_tvalid %b while the core is in reset", row_tready,
                       dx_tvalid, dw_tvalid));
      if ($isunknown({row_tready, dx_tvalid, dw_tvalid}) && rst_n === 1'b1 && edge_number > core_release_edge + 1)
        fail("row_tready, dx_tvalid or dw_tvalid unknown");
      if (dx_holding && (dx_tvalid !== 1'b1 || {dx_tlast, dx_tdata} !== dx_held))
        fail($sformatf("dx beat %0d withdrawn or changed before it was taken", dx_count));
      if (dw_holding && (dw_tvalid !== 1'b1 || {dw_tlast, dw_tdata} !== dw_held))
        fail($sformatf("dw beat %0d withdrawn or changed before it was taken", dw_count));
      if (dx_tvalid === 1'b1 && dx_count < tile_count * ROW_BEATS && dx_count % ROW_BEATS == 0) begin
        tile = dx_count / ROW_BEATS;
        if (dx_first_valid[tile] == 0)
          dx_first_valid[tile] = edge_number;
      end
      if (dx_fire) begin
        if (dx_count < tile_count * ROW_BEATS) begin
          tile = dx_count / ROW_BEATS;
          if ($isunknown({dx_tlast, dx_tdata}))
            fail($sformatf("dx beat %0d unknown: %b %h", dx_count, dx_tlast, dx_tdata));
          if (dx_tlast !== (dx_count % ROW_BEATS == ROW_BEATS - 1))
            fail($sformatf("dx beat %0d has dx_tlast %b", dx_count, dx_tlast));
          if (dx_tdata !== dx_expected[dx_count]) begin
            if (dx_wrong[tile] < 2)
              $display("  tile %0d dx beat %0d: block %h, model %h, model in format %0d %h", tile,
                       dx_count % ROW_BEATS, dx_tdata, dx_expected[dx_count], tile_previous(tile),
                       dx_previous[dx_count]);
            dx_wrong[tile] = dx_wrong[tile] + 1;
            if (dx_tdata === dx_previous[dx_count])
              dx_as_previous[tile] = dx_as_previous[tile] + 1;
          end
          dx_count = dx_count + 1;
        end else
          extra_dx = extra_dx + 1;
      end
      if (dw_fire) begin
        if (dw_count < tile_count * COLUMNS) begin
          tile = dw_count / COLUMNS;
          if ($isunknown({dw_tlast, dw_tdata}))
            fail($sformatf("dw beat %0d unknown: %b %h", dw_count, dw_tlast, dw_tdata));
          if (dw_tlast !== (dw_count % COLUMNS == COLUMNS - 1))
            fail($sformatf("dw beat %0d has dw_tlast %b", dw_count, dw_tlast));
          if (dw_tdata !== dw_expected[dw_count]) begin
            if (dw_wrong[tile] < 2)
              $display("  tile %0d dw column %0d: block %h, model %h, model in format %0d %h", tile,
                       dw_count % COLUMNS, dw_tdata, dw_expected[dw_count], tile_previous(tile),
                       dw_previous[dw_count]);
            dw_wrong[tile] = dw_wrong[tile] + 1;
            if (dw_tdata === dw_previous[dw_count])
              dw_as_previous[tile] = dw_as_previous[tile] + 1;
          end
          if (dw_count % COLUMNS == COLUMNS - 1)
            dw_last_edge[tile] = edge_number;
          dw_count = dw_count + 1;
        end else
          extra_dw = extra_dw + 1;
      end
      dx_holding = (dx_tvalid === 1'b1) && !dx_fire;
      dx_held = {dx_tlast, dx_tdata};
      dw_holding = (dw_tvalid === 1'b1) && !dw_fire;
      dw_held = {dw_tlast, dw_tdata};
    end
    rst_n_at_edge = rst_n;
  end

  always @(clk_sample) begin
    if (cycle == RUN_CYCLE_LIMIT) begin
      fail($sformatf("run not complete after %0d cycles: dx %0d of %0d, dw %0d of %0d", RUN_CYCLE_LIMIT, dx_count,
                     tile_count * ROW_BEATS, dw_count, tile_count * COLUMNS));
      report();
      finish_run();
    end
  end

  // AXI4-Lite master; an access starts at the next clk_ctl edge, or at once if now is set
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input bit now,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    int unsigned deadline;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'bxx;
    deadline = cycle + 2000;
    if (!now)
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
        write_address_edge = cycle + 1;
      end
      if (w_fire) begin
        data_done = 1'b1;
        write_data_edge = cycle + 1;
      end
      if (b_fire) begin
        response = ctl_bresp;
        write_response_edge = cycle + 1;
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

  // core reset alone for eight clk_ctl cycles; the CTX_FORMAT write of the next tile is offered in the
  // first cycle after it ends
  task automatic core_reset_and_write(input int k, output logic [1:0] response);
    @(ctl_drive);
    rst_n = 1'b0;
    repeat (8) @(ctl_drive);
    rst_n = 1'b1;
    core_release_edge = cycle;
    release_edge[k] = cycle;
    axi_write(format_address(tile_context(k)), {29'd0, tile_format(k)}, 1'b1, response);
  endtask

  // one single-row tile on an idle block
  task automatic run_tile(input int k, output bit complete);
    logic [1:0] response;
    logic [71:0] beat;
    int unsigned taken;
    int base;
    complete = 1'b0;
    if (tile_reset(k))
      core_reset_and_write(k, response);
    else
      axi_write(format_address(tile_context(k)), {29'd0, tile_format(k)}, 1'b0, response);
    write_taken_edge[k] = write_address_edge > write_data_edge ? write_address_edge : write_data_edge;
    write_edge[k] = write_response_edge;
    if (response !== OKAY) begin
      fail($sformatf("tile %0d: CTX_FORMAT[%0d] write answered %0d, not OKAY", k, tile_context(k), response));
      return;
    end
    repeat (SETTLE_CYCLES) @(clk_sample);

    // header, gap, then the row's data beats back to back
    base = k * (ROW_BEATS + 1);
    beat = row_beats[base];
    offer(beat[63:0], beat[71:64], 1'b0, taken);
    header_edge[k] = taken;
    if (taken == 0)
      return;
    idle(gap);
    for (int b = 0; b < ROW_BEATS; b++) begin
      beat = row_beats[base + 1 + b];
      offer(beat[63:0], beat[71:64], b == ROW_BEATS - 1, taken);
      if (taken == 0)
        return;
      if (b == 0)
        first_beat_edge[k] = taken;
      if (b == ROW_BEATS - 1)
        last_beat_edge[k] = taken;
    end
    idle(1);

    // every dx and dw beat of the tile out before the next tile
    while ((dx_count < (k + 1) * ROW_BEATS || dw_count < (k + 1) * COLUMNS) && cycle < header_edge[k] + TILE_CYCLE_LIMIT)
      @(clk_sample);
    if (dx_count < (k + 1) * ROW_BEATS || dw_count < (k + 1) * COLUMNS) begin
      fail($sformatf("tile %0d not out within %0d cycles of its header: dx %0d of %0d, dw %0d of %0d", k,
                     TILE_CYCLE_LIMIT, dx_count - k * ROW_BEATS, ROW_BEATS, dw_count - k * COLUMNS, COLUMNS));
      return;
    end
    judge_tile(k);

    // the tile's records, then STATUS cleared for the next tile
    expect_register(STATUS_ADDRESS, {29'd0, tile_flags(k), 1'b1}, $sformatf("tile %0d STATUS", k));
    axi_write(STATUS_ADDRESS, 32'd7, 1'b0, response);
    if (response !== OKAY)
      fail($sformatf("tile %0d: STATUS clear answered %0d, not OKAY", k, response));
    expect_register(LAST_CONTEXT_ADDRESS, {27'd0, tile_context(k)}, $sformatf("tile %0d LAST_CONTEXT", k));
    expect_register(LAST_SCALE_ADDRESS, tile_scale(k), $sformatf("tile %0d LAST_SCALE", k));
    expect_register(format_address(tile_context(k)) + 12'd4, tile_next_scale(k),
                    $sformatf("tile %0d CTX_SCALE[%0d]", k, tile_context(k)));
    expect_register(format_address(tile_context(k)), {29'd0, tile_format(k)},
                    $sformatf("tile %0d CTX_FORMAT[%0d]", k, tile_context(k)));
    complete = 1'b1;
  endtask

  function automatic int tile_gap_seen(input int k);
    if (header_edge[k] == 0 || first_beat_edge[k] == 0)
      return -1;
    return int'(first_beat_edge[k]) - int'(header_edge[k]) - 1;
  endfunction

  function automatic int turnaround(input int k);
    if (last_beat_edge[k] == 0 || dx_first_valid[k] == 0)
      return -1;
    return int'(dx_first_valid[k]) - int'(last_beat_edge[k]);
  endfunction

  function automatic void report();
    int gap_low;
    int gap_high;
    int turn_low;
    int turn_high;
    int dx_total;
    int dw_total;
    int value;
    string differing_tiles;
    gap_low = 1 << 30;
    gap_high = -1;
    turn_low = 1 << 30;
    turn_high = -1;
    dx_total = 0;
    dw_total = 0;
    differing_tiles = "";
    for (int k = 0; k < tile_count; k++) begin
      if (tile_reset(k))
        $display("tile %0d: core reset released after edge %0d, CTX_FORMAT[%0d] write taken at %0d", k,
                 release_edge[k], tile_context(k), write_taken_edge[k]);
      $display("tile %0d: context %0d, format %0d, previous %0d%s; write response %0d, header %0d, data beat 0 %0d (gap %0d), beat 1023 %0d, first dx valid %0d, last dw %0d, turnaround %0d",
               k, tile_context(k), tile_format(k), tile_previous(k), tile_reset(k) ? " after a core reset" : "",
               write_edge[k], header_edge[k], first_beat_edge[k], tile_gap_seen(k), last_beat_edge[k],
               dx_first_valid[k], dw_last_edge[k], turnaround(k));
      $display("tile %0d:   beats that differ from the model: dx %0d of %0d (%0d as in format %0d), dw %0d of %0d (%0d as in format %0d); the format %0d changes %0d dx and %0d dw beats",
               k, dx_wrong[k], ROW_BEATS, dx_as_previous[k], tile_previous(k), dw_wrong[k], COLUMNS,
               dw_as_previous[k], tile_previous(k), tile_previous(k), dx_distinct[k], dw_distinct[k]);
      value = tile_gap_seen(k);
      if (value >= 0) begin
        gap_low = value < gap_low ? value : gap_low;
        gap_high = value > gap_high ? value : gap_high;
      end
      value = turnaround(k);
      if (value >= 0) begin
        turn_low = value < turn_low ? value : turn_low;
        turn_high = value > turn_high ? value : turn_high;
      end
      dx_total = dx_total + dx_wrong[k];
      dw_total = dw_total + dw_wrong[k];
      if (dx_wrong[k] != 0 || dw_wrong[k] != 0)
        differing_tiles = {differing_tiles, differing_tiles == "" ? "" : " ", $sformatf("%0d", k)};
    end
    $display("compare: beats that differ from the model: dx %0d of %0d, dw %0d of %0d, in tiles %s",
             dx_total, tile_count * ROW_BEATS, dw_total, tile_count * COLUMNS, differing_tiles == "" ? "none" : differing_tiles);
    $display("tile_gap_tb: gap %0d, %0d lanes, %0d tiles, gaps seen %0d to %0d, turnaround %0d to %0d", gap, lanes,
             tile_count, gap_low, gap_high, turn_low, turn_high);
  endfunction

  // a data beat can wait one cycle for pass one, which takes one every other cycle, so the gap seen at the
  // port is the gap offered or one more
  function automatic void judge_tile(input int k);
    int value;
    if (dx_wrong[k] != 0 || dw_wrong[k] != 0)
      fail($sformatf("tile %0d, format %0d: %0d dx and %0d dw beats differ from the model, %0d and %0d of them as in format %0d",
                     k, tile_format(k), dx_wrong[k], dw_wrong[k], dx_as_previous[k], dw_as_previous[k],
                     tile_previous(k)));
    value = tile_gap_seen(k);
    if (value != gap && value != gap + 1)
      fail($sformatf("cannot judge: tile %0d's data beat 0 accepted %0d cycles after its header, offered after %0d", k,
                     value + 1, gap + 1));
    value = turnaround(k);
    if (value < 0)
      fail($sformatf("tile %0d: no turnaround measured", k));
    else if (value > TURNAROUND_LIMIT)
      fail($sformatf("tile %0d: turnaround %0d cycles, limit %0d", k, value, TURNAROUND_LIMIT));
  endfunction

  initial begin
    logic [31:0] id;
    logic [1:0] response;
    int unsigned taken;
    bit complete;
    active = 1'b0;
    rst_n_at_edge = 1'b0;
    core_release_edge = 0;
    dx_count = 0;
    dw_count = 0;
    extra_dx = 0;
    extra_dw = 0;
    dx_holding = 1'b0;
    dw_holding = 1'b0;
    tile_count = 0;
    for (int k = 0; k < MAX_TILES; k++) begin
      release_edge[k] = 0;
      write_taken_edge[k] = 0;
      write_edge[k] = 0;
      header_edge[k] = 0;
      first_beat_edge[k] = 0;
      last_beat_edge[k] = 0;
      dx_first_valid[k] = 0;
      dw_last_edge[k] = 0;
      dx_wrong[k] = 0;
      dx_as_previous[k] = 0;
      dw_wrong[k] = 0;
      dw_as_previous[k] = 0;
      dx_distinct[k] = 0;
      dw_distinct[k] = 0;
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

    if (!$value$plusargs("gap=%d", gap))
      gap = 0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      fail("cannot run: no +vectors=DIR");
      finish_run();
    end
    $display("tile_gap_tb: gap %0d, vectors %s, period %0.4f ns", gap, vectors, period_ns);
    if (gap < 0 || !load_vectors())
      finish_run();

    // power-up reset, both domains for eight clk_ctl cycles
    repeat (8) @(ctl_drive);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    core_release_edge = cycle;
    active = 1'b1;

    axi_read(ID_ADDRESS, id, response);
    if (response !== OKAY || id[31:8] !== ID_UPPER[31:8])
      fail($sformatf("ID reads %h with response %0d", id, response));
    else
      lanes = int'(id[7:0]);
    if (lanes != int'(meta[0]))
      fail($sformatf("cannot judge: the block has %0d lanes and the vectors were made for %0d", lanes, meta[0]));
    for (int k = 0; k < 2 && k < tile_count; k++)
      expect_register(format_address(tile_context(k)), 32'd0, $sformatf("CTX_FORMAT[%0d] after reset", tile_context(k)));

    // gamma load, taken once the history sweep ends
    for (int b = 0; b < GAMMA_BEATS; b++) begin
      offer(gamma_beats[b], 8'd1, b == GAMMA_BEATS - 1, taken);
      if (taken == 0)
        break;
    end
    idle(1);

    if (errors == 0)
      for (int k = 0; k < tile_count; k++) begin
        run_tile(k, complete);
        if (!complete)
          break;
      end
    repeat (200) @(clk_sample);
    if (extra_dx != 0 || extra_dw != 0)
      fail($sformatf("%0d dx and %0d dw beats beyond the expected ones", extra_dx, extra_dw));
    active = 1'b0;
    report();
    finish_run();
  end

endmodule
