`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 14;

  logic clk = 1'b0;
  logic clk_ctl = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire row_tready;
  wire [31:0] dx_tdata;
  wire dx_tvalid;
  wire dx_tlast;
  wire [63:0] dw_tdata;
  wire dw_tvalid;
  wire dw_tlast;
  wire ctl_awready;
  wire ctl_wready;
  wire [1:0] ctl_bresp;
  wire ctl_bvalid;
  wire ctl_arready;
  wire [31:0] ctl_rdata;
  wire [1:0] ctl_rresp;
  wire ctl_rvalid;
  wire ctl_irq;

  // shift mode: scan_en high, both resets inactive, functional inputs quiet
  nbu dut (
    .clk(clk),
    .clk_ctl(clk_ctl),
    .rst_n(1'b1),
    .ctl_rst_n(1'b1),
    .row_tdata(64'd0),
    .row_tuser(8'd0),
    .row_tvalid(1'b0),
    .row_tready(row_tready),
    .row_tlast(1'b0),
    .dx_tdata(dx_tdata),
    .dx_tvalid(dx_tvalid),
    .dx_tready(1'b0),
    .dx_tlast(dx_tlast),
    .dw_tdata(dw_tdata),
    .dw_tvalid(dw_tvalid),
    .dw_tready(1'b0),
    .dw_tlast(dw_tlast),
    .ctl_awaddr(12'd0),
    .ctl_awvalid(1'b0),
    .ctl_awready(ctl_awready),
    .ctl_wdata(32'd0),
    .ctl_wstrb(4'd0),
    .ctl_wvalid(1'b0),
    .ctl_wready(ctl_wready),
    .ctl_bresp(ctl_bresp),
    .ctl_bvalid(ctl_bvalid),
    .ctl_bready(1'b0),
    .ctl_araddr(12'd0),
    .ctl_arvalid(1'b0),
    .ctl_arready(ctl_arready),
    .ctl_rdata(ctl_rdata),
    .ctl_rresp(ctl_rresp),
    .ctl_rvalid(ctl_rvalid),
    .ctl_rready(1'b0),
    .ctl_irq(ctl_irq),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [31:0] lengths [CHAINS];
  logic [31:0] inversions [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  string folder;
  int period_ps;
  real quarter_ns;
  int ctl_divide;
  int longest;
  int cycles;
  int checked;
  int mismatches;
  int chain_mismatches;
  int first_mismatch;

  initial begin
    if (!$value$plusargs("folder=%s", folder) || !$value$plusargs("period_ps=%d", period_ps)
        || !$value$plusargs("ctl_divide=%d", ctl_divide)) begin
      $display("SCAN SHIFT FAIL: +folder, +period_ps and +ctl_divide are needed");
      $fatal(1);
    end
    // the shift clocks clk_ctl with clk itself, in phase
    if (ctl_divide != 1) begin
      $display("SCAN SHIFT FAIL: clk_ctl divided by %0d in shift mode, the bench runs it in phase", ctl_divide);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
      inversions[chain] = 2;
    end
    $readmemh({folder, "/lengths.hex"}, lengths);
    $readmemh({folder, "/inversions.hex"}, inversions);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0 || inversions[chain] > 1) begin
        $display("SCAN SHIFT FAIL: no length or inversion for chain %0d", chain);
        $fatal(1);
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    // twice the longest chain, so that every bit of every chain is replaced
    // and then seen at scan_out
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops are longer than the bench holds", longest);
      $fatal(1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = CHAINS'($urandom);
    end

    // inputs change while the clocks are low, scan_out is read just before
    // the rising edge
    quarter_ns = period_ps / 4000.0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(quarter_ns);
      observed[cycle] = scan_out;
      #(quarter_ns);
      clk = 1'b1;
      clk_ctl = 1'b1;
      #(2 * quarter_ns);
      clk = 1'b0;
      clk_ctl = 1'b0;
    end

    mismatches = 0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_mismatches = 0;
      first_mismatch = -1;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        checked++;
        if (observed[cycle][chain] !== (pattern[cycle - lengths[chain]][chain] ^ inversions[chain][0])) begin
          if (first_mismatch < 0) first_mismatch = cycle;
          chain_mismatches++;
        end
      end
      if (chain_mismatches) begin
        $display("chain %0d: %0d flops, %0d mismatches of %0d bits, first at cycle %0d", chain, lengths[chain],
                 chain_mismatches, cycles - lengths[chain], first_mismatch);
      end else begin
        $display("chain %0d: %0d flops, %0s, %0d bits out as shifted in", chain, lengths[chain],
                 inversions[chain][0] ? "inverting" : "not inverting", cycles - lengths[chain]);
      end
      mismatches += chain_mismatches;
    end
    $display("%0d cycles at %0d ps, %0d bits checked, %0d mismatches", cycles, period_ps, checked, mismatches);
    if (mismatches) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
