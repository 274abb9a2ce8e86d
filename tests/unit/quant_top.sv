module quant_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  in_valid,
  input  logic [7:0]  in_tag [3],
  input  logic [31:0] in_dx [7],
  input  logic [2:0]  in_tile_last,
  input  logic [7:0]  scale_exp [3],
  input  logic [2:0]  fmt_dx,
  output logic [2:0]  out_valid,
  output logic [7:0]  out_tag [3],
  output logic [7:0]  out_q [7],
  output logic [2:0]  sat_pulse,
  output logic [2:0]  amax_valid,
  output logic [31:0] amax [3]
);

  // instances at LANES = 1, 2 and 4 take lanes 0, 1 to 2 and 3 to 6
  for (genvar size = 0; size < 3; size++) begin : g_size
    localparam int LANES = 1 << size;
    localparam int FIRST = LANES - 1;
    logic [LANES*32-1:0] dx;
    logic [LANES*8-1:0]  q;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign dx[32*lane+31:32*lane] = in_dx[FIRST+lane];
      assign out_q[FIRST+lane] = q[8*lane+7:8*lane];
    end

    nbu_quant #(
      .LANES    (LANES),
      .TAG_BITS (8)
    ) u_quant (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .in_valid      (in_valid[size]),
      .in_tag        (in_tag[size]),
      .in_dx         (dx),
      .in_tile_last  (in_tile_last[size]),
      .scale_exp     (scale_exp[size]),
      .fmt_dx        (fmt_dx[size]),
      .out_valid     (out_valid[size]),
      .out_tag       (out_tag[size]),
      .out_q         (q),
      .sat_pulse     (sat_pulse[size]),
      .amax_valid    (amax_valid[size]),
      .amax          (amax[size])
    );
  end

endmodule
