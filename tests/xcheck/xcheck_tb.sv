`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int ROW_WAIT_CYCLES = 400;
  localparam int ROW_BEATS = 16;
  localparam int IDLE_CYCLES = 64;
  localparam int HANDSHAKE_CYCLES = 64;
  localparam int OUTPUTS = 13;

  logic clk = 1'b0;
  logic clk_ctl = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic [63:0] row_tdata = 'x;
  logic [7:0] row_tuser = 'x;
  logic row_tvalid = 1'b0;
  logic row_tlast = 'x;
  wire row_tready;
  wire [31:0] dx_tdata;
  wire dx_tvalid;
  wire dx_tlast;
  logic dx_tready = 1'b1;
  wire [63:0] dw_tdata;
  wire dw_tvalid;
  wire dw_tlast;
  logic dw_tready = 1'b1;
  logic [11:0] ctl_awaddr = 'x;
  logic ctl_awvalid = 1'b0;
  wire ctl_awready;
  logic [31:0] ctl_wdata = 'x;
  logic [3:0] ctl_wstrb = 'x;
  logic ctl_wvalid = 1'b0;
  wire ctl_wready;
  wire [1:0] ctl_bresp;
  wire ctl_bvalid;
  logic ctl_bready = 1'b1;
  logic [11:0] ctl_araddr = 'x;
  logic ctl_arvalid = 1'b0;
  wire ctl_arready;
  wire [31:0] ctl_rdata;
  wire [1:0] ctl_rresp;
  wire ctl_rvalid;
  logic ctl_rready = 1'b1;
  wire ctl_irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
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

  // clocks: every rising edge of clk_ctl is a rising edge of clk
  real period_ns = 1.0;
  real quarter_ns;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns = period_ns / 4.0;
    forever begin
      clk = 1'b1;
      clk_ctl = !clk_ctl;
      #(2 * quarter_ns);
      clk = 1'b0;
      #(2 * quarter_ns);
      cycle++;
    end
  end

  // control outputs, read a quarter period before each rising edge of clk
  string names [OUTPUTS] = '{"row_tready", "dx_tvalid", "dw_tvalid", "ctl_awready", "ctl_wready", "ctl_bvalid",
                             "ctl_arready", "ctl_rvalid", "ctl_irq", "dx_tlast", "dw_tlast",
                             "ctl_bresp / ctl_rresp", "scan_out"};
  logic [OUTPUTS-1:0] unknown;
  logic [OUTPUTS-1:0] watched = '0;
  longint first_unknown [OUTPUTS];
  longint unknown_cycles [OUTPUTS];
  longint checks = 0;
  logic [15:0] scan_unknown = '0;

  // A domain's ready, valid and interrupt outputs are watched from its
  // second clock edge in reset on, because its reset is registered at the
  // port first. The others are watched once both resets have ended.
  localparam logic [OUTPUTS-1:0] CORE_HANDSHAKE = 13'b0_0000_0000_0111;
  localparam logic [OUTPUTS-1:0] CONTROL_HANDSHAKE = 13'b0_0001_1111_1000;
  int core_edges = 0;
  int control_edges = 0;

  always @(posedge clk) begin
    core_edges++;
    if (core_edges == 2) watched |= CORE_HANDSHAKE;
  end

  always @(posedge clk_ctl) begin
    control_edges++;
    if (control_edges == 2) watched |= CONTROL_HANDSHAKE;
  end

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end
  end

  always @(posedge clk) begin
    #(3 * quarter_ns);
    unknown = {$isunknown(scan_out), $isunknown({ctl_bresp, ctl_rresp}), $isunknown(dw_tlast),
               $isunknown(dx_tlast), $isunknown(ctl_irq), $isunknown(ctl_rvalid), $isunknown(ctl_arready),
               $isunknown(ctl_bvalid), $isunknown(ctl_wready), $isunknown(ctl_awready),
               $isunknown(dw_tvalid), $isunknown(dx_tvalid), $isunknown(row_tready)};
    checks++;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (watched[OUTPUTS-1] && $isunknown(scan_out[bit_index])) scan_unknown[bit_index] = 1'b1;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (watched[index] && unknown[index]) begin
        if (first_unknown[index] < 0) first_unknown[index] = cycle;
        unknown_cycles[index]++;
      end
    end
  end

  // stimulus helpers: inputs change a quarter period after a rising edge
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic control_cycle();
    @(posedge clk_ctl);
    #(quarter_ns);
  endtask

  // state of a handshake a quarter period before the next clk_ctl edge
  task automatic before_control_edge();
    #(8 * quarter_ns - 2 * quarter_ns);
  endtask

  int failures = 0;

  task automatic fail(string message);
    $display("xcheck: %s at cycle %0d", message, cycle);
    failures++;
  endtask

  task automatic control_write(logic [11:0] address, logic [31:0] data);
    bit address_taken = 0;
    bit data_taken = 0;
    control_cycle();
    ctl_awaddr = address;
    ctl_awvalid = 1'b1;
    ctl_wdata = data;
    ctl_wstrb = 4'hf;
    ctl_wvalid = 1'b1;
    for (int waited = 0; !(address_taken && data_taken); waited++) begin
      if (waited == HANDSHAKE_CYCLES) begin
        fail($sformatf("write of 0x%03x not taken", address));
        break;
      end
      before_control_edge();
      if (ctl_awvalid && ctl_awready === 1'b1) address_taken = 1;
      if (ctl_wvalid && ctl_wready === 1'b1) data_taken = 1;
      #(2 * quarter_ns);
      if (address_taken) begin
        ctl_awvalid = 1'b0;
        ctl_awaddr = 'x;
      end
      if (data_taken) begin
        ctl_wvalid = 1'b0;
        ctl_wdata = 'x;
        ctl_wstrb = 'x;
      end
    end
    for (int waited = 0; waited <= HANDSHAKE_CYCLES; waited++) begin
      if (waited == HANDSHAKE_CYCLES) begin
        fail($sformatf("no response to the write of 0x%03x", address));
        break;
      end
      before_control_edge();
      if (ctl_bvalid === 1'b1) break;
      #(2 * quarter_ns);
    end
    #(2 * quarter_ns);
  endtask

  task automatic control_read(logic [11:0] address);
    bit address_taken = 0;
    control_cycle();
    ctl_araddr = address;
    ctl_arvalid = 1'b1;
    for (int waited = 0; !address_taken; waited++) begin
      if (waited == HANDSHAKE_CYCLES) begin
        fail($sformatf("read of 0x%03x not taken", address));
        break;
      end
      before_control_edge();
      if (ctl_arready === 1'b1) address_taken = 1;
      #(2 * quarter_ns);
      if (address_taken) begin
        ctl_arvalid = 1'b0;
        ctl_araddr = 'x;
      end
    end
    for (int waited = 0; waited <= HANDSHAKE_CYCLES; waited++) begin
      if (waited == HANDSHAKE_CYCLES) begin
        fail($sformatf("no data for the read of 0x%03x", address));
        break;
      end
      before_control_edge();
      if (ctl_rvalid === 1'b1) begin
        $display("xcheck: read 0x%03x: data 0x%08x, response %0d", address, ctl_rdata, ctl_rresp);
        break;
      end
      #(2 * quarter_ns);
    end
    #(2 * quarter_ns);
  endtask

  // one row beat, offered until it is taken
  int row_beats = 0;

  task automatic row_beat(logic [7:0] user, logic [63:0] data);
    row_tvalid = 1'b1;
    row_tuser = user;
    row_tdata = data;
    row_tlast = 1'b0;
    for (int waited = 0; waited <= ROW_WAIT_CYCLES; waited++) begin
      if (waited == ROW_WAIT_CYCLES) begin
        fail("row beat not taken");
        break;
      end
      #(2 * quarter_ns);
      if (row_tready === 1'b1) begin
        row_beats++;
        core_cycles(1);
        break;
      end
      core_cycles(1);
    end
    row_tvalid = 1'b0;
    row_tuser = 'x;
    row_tdata = 'x;
    row_tlast = 'x;
  endtask

  // From an unknown start: both resets held, then released together, the
  // core's history sweep, register accesses and the start of a row whose
  // gamma and data stay unknown where the stream does not define them.
  initial begin
    core_cycles(RESET_CYCLES);
    @(posedge clk_ctl);
    #(quarter_ns);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    @(posedge clk_ctl);
    #(3 * quarter_ns);
    watched = '1;

    control_read(12'h000);
    control_write(12'h008, 32'h0000_0003);
    control_read(12'h008);
    control_write(12'h100, 32'h0000_0000);
    control_read(12'h004);
    control_read(12'h010);

    core_cycles(1);
    row_beat(8'h02, {32'h3f80_0000, 32'h0000_0000});
    for (int beat = 0; beat < ROW_BEATS; beat++) begin
      row_beat(8'h00, {4{8'h38 + 8'(beat), 8'h30 + 8'(beat)}});
    end
    control_read(12'h004);
    core_cycles(IDLE_CYCLES);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index]) begin
        $display("xcheck: %s unknown in %0d cycles, first at cycle %0d", names[index], unknown_cycles[index],
                 first_unknown[index]);
        failures++;
      end
    end
    if (unknown_cycles[OUTPUTS-1]) $display("xcheck: scan_out bits unknown after reset %b", scan_unknown);
    $display("xcheck: %0d row beats taken", row_beats);
    $display("xcheck: %0d cycles, %0d outputs read %0d times, faults: %0d", cycle, OUTPUTS, checks, failures);
    if (failures) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
