module nbu_ctl_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_ctl,
  input  logic        ctl_rst_n,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic [11:0] ctl_awaddr,
  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  input  logic [31:0] ctl_wdata,
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  output logic [1:0]  ctl_bresp,
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  input  logic [11:0] ctl_araddr,
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,
  output logic        ctl_rvalid,
  input  logic        ctl_rready,
  output logic        ctl_irq,

  // core events and state
  input  logic        tile_done,
  input  logic        saturated,
  input  logic [4:0]  last_context,
  input  logic [7:0]  last_exp,

  // context table
  output logic        table_write,
  output logic [4:0]  table_index,
  output logic        table_field,
  output logic [31:0] table_data,
  output logic [4:0]  read_index,
  input  logic [2:0]  read_format,
  input  logic [7:0]  read_exp
);

  localparam logic [31:0] ID_VALUE = {24'h4E4255, 8'(LANES)};
  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;

  // word addresses, byte address bits [11:2]
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] WORD_LAST_CONTEXT = 10'h003;
  localparam logic [9:0] WORD_LAST_SCALE = 10'h004;

  function automatic logic is_context(input logic [9:0] word);
    return word[9:6] == 4'h1;
  endfunction

  function automatic logic is_core(input logic [9:0] word);
    return (word == WORD_STATUS) | (word == WORD_LAST_CONTEXT) | (word == WORD_LAST_SCALE)
         | is_context(word);
  endfunction

  // control-domain port registers
  logic       aw_ready_q;
  logic       w_ready_q;
  logic       ar_ready_q;
  logic       aw_seen_q;
  logic       w_seen_q;
  logic       ar_seen_q;
  logic       aw_valid_in_q;
  logic       w_valid_in_q;
  logic       ar_valid_in_q;
  logic [9:0] aw_addr_in_q;
  logic [31:0] w_data_in_q;
  logic [9:0] ar_addr_in_q;
  logic       core_in_reset_q;

  assign ctl_awready = aw_ready_q & ctl_rst_n;
  assign ctl_wready = w_ready_q & ctl_rst_n;
  assign ctl_arready = ar_ready_q & ctl_rst_n;

  // the core is in reset at this edge if rst_n was low at the core edge before
  always_ff @(posedge clk_ctl) begin
    aw_valid_in_q <= ctl_awvalid;
    w_valid_in_q <= ctl_wvalid;
    ar_valid_in_q <= ctl_arvalid;
    aw_seen_q <= ctl_awready;
    w_seen_q <= ctl_wready;
    ar_seen_q <= ctl_arready;
    core_in_reset_q <= !rst_n;
  end

  logic aw_port_clk;
  logic w_port_clk;
  logic ar_port_clk;

  nbu_clock_gate u_aw_port_gate (
    .clk     (clk_ctl),
    .en      (ctl_awready),
    .test_en (scan_en),
    .gclk    (aw_port_clk)
  );

  nbu_clock_gate u_w_port_gate (
    .clk     (clk_ctl),
    .en      (ctl_wready),
    .test_en (scan_en),
    .gclk    (w_port_clk)
  );

  nbu_clock_gate u_ar_port_gate (
    .clk     (clk_ctl),
    .en      (ctl_arready),
    .test_en (scan_en),
    .gclk    (ar_port_clk)
  );

  always_ff @(posedge aw_port_clk) begin
    aw_addr_in_q <= ctl_awaddr[11:2];
  end

  always_ff @(posedge w_port_clk) begin
    w_data_in_q <= ctl_wdata;
  end

  always_ff @(posedge ar_port_clk) begin
    ar_addr_in_q <= ctl_araddr[11:2];
  end

  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = aw_valid_in_q & aw_seen_q;
  assign w_take = w_valid_in_q & w_seen_q;
  assign ar_take = ar_valid_in_q & ar_seen_q;

  // write channel
  logic        aw_held_q;
  logic        w_held_q;
  logic        write_done_q;
  logic [9:0]  aw_addr_q;
  logic [31:0] w_data_q;
  logic        bvalid_q;
  logic        strobe_q;
  logic [1:0]  irq_enable_q;
  logic        b_done;
  logic        aw_held_next;
  logic        w_held_next;
  logic        write_go;
  logic [9:0]  write_word;
  logic [31:0] write_value;
  logic        write_error;

  assign ctl_bvalid = bvalid_q & ctl_rst_n;
  assign b_done = ctl_bvalid & ctl_bready;
  assign aw_held_next = (aw_held_q | aw_take) & !b_done;
  assign w_held_next = (w_held_q | w_take) & !b_done;
  assign write_go = (aw_held_q | aw_take) & (w_held_q | w_take) & !write_done_q;
  assign write_word = aw_take ? aw_addr_in_q : aw_addr_q;
  assign write_value = w_take ? w_data_in_q : w_data_q;
  assign write_error = is_core(write_word) & core_in_reset_q;

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      write_done_q <= 1'b0;
      bvalid_q <= 1'b0;
      strobe_q <= 1'b0;
    end else begin
      aw_ready_q <= !aw_held_next & !aw_ready_q;
      w_ready_q <= !w_held_next & !w_ready_q;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      write_done_q <= (write_done_q | write_go) & !b_done;
      bvalid_q <= (bvalid_q & !b_done) | write_go;
      strobe_q <= write_go & !write_error
                & ((write_word == WORD_STATUS) | is_context(write_word));
    end
  end

  logic aw_clk;
  logic w_clk;
  logic b_clk;

  nbu_clock_gate u_aw_gate (
    .clk     (clk_ctl),
    .en      (aw_take),
    .test_en (scan_en),
    .gclk    (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr_q <= aw_addr_in_q;
  end

  nbu_clock_gate u_w_gate (
    .clk     (clk_ctl),
    .en      (w_take),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data_q <= w_data_in_q;
  end

  nbu_clock_gate u_b_gate (
    .clk     (clk_ctl),
    .en      (write_go | ~ctl_rst_n),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    if (!ctl_rst_n) begin
      ctl_bresp <= OKAY;
    end else begin
      ctl_bresp <= write_error ? SLVERR : OKAY;
    end
  end

  // interrupt enable
  logic irq_enable_clk;

  nbu_clock_gate u_irq_enable_gate (
    .clk     (clk_ctl),
    .en      ((write_go & (write_word == WORD_IRQ_ENABLE)) | ~ctl_rst_n),
    .test_en (scan_en),
    .gclk    (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!ctl_rst_n) begin
      irq_enable_q <= '0;
    end else begin
      irq_enable_q <= write_value[1:0];
    end
  end

  // read channel
  logic       ar_held_q;
  logic       rvalid_q;
  logic [1:0] read_wait_q;
  logic [9:0] ar_addr_q;
  logic       r_done;
  logic       ar_held_next;
  logic       read_error;
  logic       read_core;
  logic [31:0] control_value;
  logic [31:0] core_value_q;

  assign ctl_rvalid = rvalid_q & ctl_rst_n;
  assign r_done = ctl_rvalid & ctl_rready;
  assign ar_held_next = (ar_held_q | ar_take) & !r_done;
  assign read_error = is_core(ar_addr_in_q) & core_in_reset_q;
  assign read_core = is_core(ar_addr_in_q) & !core_in_reset_q;

  always_comb begin
    case (ar_addr_in_q)
      WORD_ID: control_value = ID_VALUE;
      WORD_IRQ_ENABLE: control_value = {30'd0, irq_enable_q};
      default: control_value = '0;
    endcase
  end

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      ar_ready_q <= 1'b0;
      ar_held_q <= 1'b0;
      rvalid_q <= 1'b0;
      read_wait_q <= '0;
    end else begin
      ar_ready_q <= !ar_held_next & !ar_ready_q;
      ar_held_q <= ar_held_next;
      if (ar_take & read_core) begin
        read_wait_q <= 2'd2;
      end else if (read_wait_q != 2'd0) begin
        read_wait_q <= read_wait_q - 2'd1;
      end
      rvalid_q <= (rvalid_q & !r_done) | (ar_take & !read_core) | (read_wait_q == 2'd1);
    end
  end

  // the core value is sampled two control cycles after the address is held,
  // once the core pipeline has seen it
  logic ar_clk;
  logic r_clk;

  nbu_clock_gate u_ar_gate (
    .clk     (clk_ctl),
    .en      (ar_take),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_addr_q <= ar_addr_in_q;
  end

  nbu_clock_gate u_r_gate (
    .clk     (clk_ctl),
    .en      (ar_take | (read_wait_q == 2'd1) | ~ctl_rst_n),
    .test_en (scan_en),
    .gclk    (r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (!ctl_rst_n) begin
      ctl_rdata <= '0;
      ctl_rresp <= OKAY;
    end else if (ar_take) begin
      ctl_rdata <= control_value;
      ctl_rresp <= read_error ? SLVERR : OKAY;
    end else begin
      ctl_rdata <= core_value_q;
    end
  end

  // core-domain read pipeline: address, then the selected register
  logic [9:0] core_addr_q;
  logic       core_read_clk;

  nbu_clock_gate u_core_read_gate (
    .clk     (clk),
    .en      (read_wait_q != 2'd0),
    .test_en (scan_en),
    .gclk    (core_read_clk)
  );

  assign read_index = core_addr_q[5:1];

  // status, set by core events and cleared by writing one
  logic [1:0] status_q;

  // kept as one net for a metal-only change that adds a status bit
  (* keep *) logic status_read;

  assign status_read = core_addr_q == WORD_STATUS;

  always_ff @(posedge core_read_clk) begin
    core_addr_q <= ar_addr_q;
    if (is_context(core_addr_q)) begin
      core_value_q <= core_addr_q[0] ? {1'b0, read_exp, 23'd0} : {29'd0, read_format};
    end else if (status_read) begin
      core_value_q <= {30'd0, status_q};
    end else begin
      case (core_addr_q)
        WORD_LAST_CONTEXT: core_value_q <= {27'd0, last_context};
        WORD_LAST_SCALE: core_value_q <= {1'b0, last_exp, 23'd0};
        default: core_value_q <= '0;
      endcase
    end
  end

  // Control strobes last two core cycles, and the core acts on the first: it
  // decodes the write in that cycle and performs it in the next, while the
  // address and data registers still hold.
  logic strobe_seen_q;
  logic strobe_first;
  logic status_clear_q;
  logic table_write_q;

  always_ff @(posedge clk) begin
    strobe_seen_q <= strobe_q;
  end

  assign strobe_first = strobe_q & !strobe_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_clear_q <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      status_clear_q <= strobe_first & (aw_addr_q == WORD_STATUS);
      table_write_q <= strobe_first & is_context(aw_addr_q);
    end
  end

  assign table_write = table_write_q;
  assign table_index = aw_addr_q[5:1];
  assign table_field = aw_addr_q[0];
  assign table_data = w_data_q;

  // an event in the cycle of a clear keeps its bit set
  logic status_clk;

  nbu_clock_gate u_status_gate (
    .clk     (clk),
    .en      (tile_done | saturated | status_clear_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~(status_clear_q ? w_data_q[1:0] : 2'b00)) | {saturated, tile_done};
    end
  end

  // interrupt, a level one control cycle after the status
  logic irq_q;

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(status_q & irq_enable_q);
    end
  end

  assign ctl_irq = irq_q & ctl_rst_n;

endmodule
