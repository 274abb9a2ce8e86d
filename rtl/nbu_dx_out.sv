module nbu_dx_out #(
  parameter int LANES = 2,
  parameter int TAG_BITS = 15,
  parameter int SLOTS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // quantized steps
  input  logic                 in_valid,
  input  logic [TAG_BITS-1:0]  in_tag,
  input  logic [LANES*8-1:0]   in_q,
  output logic                 beat_sent,

  // dx stream
  output logic [31:0]          dx_tdata,
  output logic                 dx_tvalid,
  input  logic                 dx_tready,
  output logic                 dx_tlast
);

  localparam int STEP_BITS = TAG_BITS - 4;
  localparam int BITS = (SLOTS > 16) ? 5 : (SLOTS > 8) ? 4 : 3;

  // pack four codes a beat
  logic        pack_valid;
  logic [31:0] pack_data;
  logic        pack_last;

  assign pack_last = in_tag[STEP_BITS+1];

  if (LANES == 4) begin : g_pack_direct
    assign pack_valid = in_valid;
    assign pack_data = in_q;
  end else if (LANES == 2) begin : g_pack_pair
    logic [15:0] low_q;
    logic        low_clk;

    nbu_clock_gate u_low_gate (
      .clk     (clk),
      .en      (in_valid & !in_tag[0]),
      .test_en (scan_en),
      .gclk    (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= in_q;
    end

    assign pack_valid = in_valid & in_tag[0];
    assign pack_data = {in_q, low_q};
  end else begin : g_pack_four
    logic [23:0] low_q;

    for (genvar k = 0; k < 3; k++) begin : g_byte
      logic byte_clk;

      nbu_clock_gate u_byte_gate (
        .clk     (clk),
        .en      (in_valid & (in_tag[1:0] == 2'(k))),
        .test_en (scan_en),
        .gclk    (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        low_q[8*k +: 8] <= in_q;
      end
    end

    assign pack_valid = in_valid & (in_tag[1:0] == 2'd3);
    assign pack_data = {in_q, low_q};
  end

  // beat queue behind the output register, with a valid bit a slot
  logic [32:0]     slot_beat [SLOTS];
  logic            slot_valid [SLOTS];
  logic [BITS-1:0] write_q;
  logic [BITS-1:0] read_q;
  logic            queue_empty;
  logic            source_valid;
  logic [32:0]     source_beat;

  assign queue_empty = !slot_valid[read_q];
  assign source_valid = !queue_empty | pack_valid;
  assign source_beat = queue_empty ? {pack_last, pack_data} : slot_beat[read_q];

  // dx_tready reaches clock gates only, so that the stream keeps its rate
  logic out_valid_q;
  logic transfer;
  logic load;
  logic push;
  logic pop;
  logic out_clk;
  logic out_data_clk;

  assign dx_tvalid = out_valid_q & rst_n;
  assign transfer = dx_tvalid & dx_tready;
  assign load = (!out_valid_q | transfer) & source_valid;
  assign pop = load & !queue_empty;
  assign push = pack_valid & !(load & queue_empty);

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
      out_valid_q <= source_valid;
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
      dx_tdata <= '0;
      dx_tlast <= 1'b0;
    end else begin
      {dx_tlast, dx_tdata} <= source_beat;
    end
  end

  // queue pointers
  logic write_clk;
  logic read_clk;

  nbu_clock_gate u_write_gate (
    .clk     (clk),
    .en      (push | ~rst_n),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      write_q <= write_q + 1'b1;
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
      read_q <= read_q + 1'b1;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        fill;
    logic        empty;
    logic        data_clk;
    logic        valid_clk;
    logic [32:0] beat_q;
    logic        valid_q;

    assign fill = push & (write_q == BITS'(slot));
    assign empty = pop & (read_q == BITS'(slot));

    nbu_clock_gate u_data_gate (
      .clk     (clk),
      .en      (fill),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      beat_q <= {pack_last, pack_data};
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

    assign slot_beat[slot] = beat_q;
    assign slot_valid[slot] = valid_q;
  end

  // credit back to the sequencer a cycle after the beat leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= transfer;
    end
  end

endmodule
