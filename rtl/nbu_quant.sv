module nbu_quant #(
  parameter int LANES = 2,
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [LANES*32-1:0] in_dx,
  input  logic                in_tile_last,
  input  logic [7:0]          scale_exp,
  input  logic                fmt_dx,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [LANES*8-1:0]  out_q,
  output logic                sat_pulse,
  output logic                amax_valid,
  output logic [31:0]         amax
);

  // pipeline clock
  logic [1:0] valid;
  logic       lane_max_valid;
  logic       gate_enable;
  logic       gclk;

  assign gate_enable = in_valid | (valid != '0) | lane_max_valid | amax_valid | ~rst_n;

  nbu_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[0], in_valid};
    end
  end

  logic [TAG_BITS-1:0] tag [2];

  always_ff @(posedge gclk) begin
    tag[0] <= in_tag;
    tag[1] <= tag[0];
  end

  // scale and round to fp8
  logic [LANES-1:0] saturated;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nbu_fp_quantize u_quantize (
      .clk       (gclk),
      .value     (in_dx[32*lane+31:32*lane]),
      .scale_exp (scale_exp),
      .format    (fmt_dx),
      .code      (out_q[8*lane+7:8*lane]),
      .saturated (saturated[lane])
    );
  end

  assign out_valid = valid[1];
  assign out_tag = tag[1];
  assign sat_pulse = valid[1] & (saturated != '0);

  // lane maximum of |dx| as 31-bit integers
  logic [30:0] lane_max;

  if (LANES == 1) begin : g_max_one
    assign lane_max = in_dx[30:0];
  end else if (LANES == 2) begin : g_max_two
    // kept as one net, so that a metal-only change can qualify the choice
    (* keep *) logic high_wins;
    assign high_wins = in_dx[62:32] > in_dx[30:0];
    assign lane_max = high_wins ? in_dx[62:32] : in_dx[30:0];
  end else begin : g_max_four
    logic [30:0] low_max;
    logic [30:0] high_max;
    assign low_max = (in_dx[62:32] > in_dx[30:0]) ? in_dx[62:32] : in_dx[30:0];
    assign high_max = (in_dx[126:96] > in_dx[94:64]) ? in_dx[126:96] : in_dx[94:64];
    assign lane_max = (high_max > low_max) ? high_max : low_max;
  end

  logic [30:0] lane_max_q;
  logic        tile_last_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lane_max_valid <= 1'b0;
      amax_valid <= 1'b0;
    end else begin
      lane_max_valid <= in_valid;
      amax_valid <= lane_max_valid & tile_last_q;
    end
  end

  always_ff @(posedge gclk) begin
    lane_max_q <= lane_max;
    tile_last_q <= in_tile_last;
  end

  // Running amax, a register-to-register compare kept on its own. The held
  // value is cleared once the scaling unit has taken it, so a tile starts
  // from zero and a beat only ever raises it. amax_take is kept as one net
  // for the metal-only change that qualifies the update.
  logic [30:0] amax_q;
  logic        amax_clear;
  logic        amax_clk;
  (* keep *) logic amax_take;

  assign amax_take = lane_max_valid & (lane_max_q > amax_q);
  assign amax_clear = amax_valid | ~rst_n;

  nbu_clock_gate u_amax_gate (
    .clk     (clk),
    .en      (amax_take | amax_clear),
    .test_en (scan_en),
    .gclk    (amax_clk)
  );

  always_ff @(posedge amax_clk) begin
    if (amax_clear) begin
      amax_q <= '0;
    end else begin
      amax_q <= lane_max_q;
    end
  end

  // the next tile's first beat comes a whole pass one after this clear
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(amax_valid && lane_max_valid));
    end
  end

  assign amax = {1'b0, amax_q};

endmodule
