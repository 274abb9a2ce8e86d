module nbu_dw_out #(
  parameter int SLOTS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // drained words, two columns each
  input  logic         word_valid,
  input  logic [127:0] word,
  input  logic         word_last,
  output logic         slot_free,

  // dw stream
  output logic [63:0]  dw_tdata,
  output logic         dw_tvalid,
  input  logic         dw_tready,
  output logic         dw_tlast
);

  localparam int BITS = (SLOTS > 4) ? 3 : 2;

  // word queue with a valid bit a slot; entries past SLOTS are never read
  logic [127:0]    slot_word [2**BITS];
  logic            slot_last [2**BITS];
  logic            slot_valid [2**BITS];
  logic [BITS-1:0] write_q;
  logic [BITS-1:0] read_q;
  logic            half_q;
  logic            head_valid;
  logic [63:0]     head_data;
  logic            head_last;

  assign head_valid = slot_valid[read_q];
  assign head_data = half_q ? slot_word[read_q][127:64] : slot_word[read_q][63:0];
  assign head_last = half_q & slot_last[read_q];

  // dw_tready reaches clock gates only, so that a beat can leave every cycle
  logic out_valid_q;
  logic transfer;
  logic load;
  logic pop;
  logic out_clk;
  logic out_data_clk;

  assign dw_tvalid = out_valid_q & rst_n;
  assign transfer = dw_tvalid & dw_tready;
  assign load = (!out_valid_q | transfer) & head_valid;
  assign pop = load & half_q;

  // output register
  nbu_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load | transfer | ~rst_n),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= head_valid;
    end
  end

  nbu_clock_gate u_out_data_gate (
    .clk     (clk),
    .en      (load | ~rst_n),
    .test_en (scan_en),
    .gclk    (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    if (!rst_n) begin
      dw_tdata <= '0;
      dw_tlast <= 1'b0;
    end else begin
      dw_tdata <= head_data;
      dw_tlast <= head_last;
    end
  end

  // queue pointers
  logic write_clk;
  logic half_clk;
  logic read_clk;

  nbu_clock_gate u_write_gate (
    .clk     (clk),
    .en      (word_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      write_q <= (write_q == BITS'(SLOTS - 1)) ? '0 : write_q + 1'b1;
    end
  end

  nbu_clock_gate u_half_gate (
    .clk     (clk),
    .en      (load | ~rst_n),
    .test_en (scan_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      half_q <= 1'b0;
    end else begin
      half_q <= !half_q;
    end
  end

  nbu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (pop | ~rst_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= (read_q == BITS'(SLOTS - 1)) ? '0 : read_q + 1'b1;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         fill;
    logic         empty;
    logic         data_clk;
    logic         valid_clk;
    logic [127:0] word_q;
    logic         last_q;
    logic         valid_q;

    assign fill = word_valid & (write_q == BITS'(slot));
    assign empty = pop & (read_q == BITS'(slot));

    nbu_clock_gate u_data_gate (
      .clk     (clk),
      .en      (fill),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      word_q <= word;
      last_q <= word_last;
    end

    nbu_clock_gate u_valid_gate (
      .clk     (clk),
      .en      (fill | empty | ~rst_n),
      .test_en (scan_en),
      .gclk    (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= fill;
      end
    end

    assign slot_word[slot] = word_q;
    assign slot_last[slot] = last_q;
    assign slot_valid[slot] = valid_q;
  end

  for (genvar slot = SLOTS; slot < 2**BITS; slot++) begin : g_unused
    assign slot_word[slot] = '0;
    assign slot_last[slot] = 1'b0;
    assign slot_valid[slot] = 1'b0;
  end

  // a slot is free once its second column is in the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= pop;
    end
  end

endmodule
