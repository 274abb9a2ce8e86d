module quant_b1_top #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_tag,
  input  logic [31:0] in_dx [LANES],
  input  logic        in_tile_last,
  input  logic [7:0]  scale_exp,
  input  logic        fmt_dx,
  output logic        out_valid,
  output logic [7:0]  out_tag,
  output logic [7:0]  out_q [LANES],
  output logic        sat_pulse,
  output logic        amax_valid,
  output logic [31:0] amax,
  output logic        nonfinite
);

  logic [LANES*32-1:0] dx;
  logic [LANES*8-1:0]  q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign dx[32*lane+31:32*lane] = in_dx[lane];
    assign out_q[lane] = q[8*lane+7:8*lane];
  end

  nbu_quant #(
    .LANES    (LANES),
    .TAG_BITS (8)
  ) u_quant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_tag       (in_tag),
    .in_dx        (dx),
    .in_tile_last (in_tile_last),
    .scale_exp    (scale_exp),
    .fmt_dx       (fmt_dx),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .out_q        (q),
    .sat_pulse    (sat_pulse),
    .amax_valid   (amax_valid),
    .amax         (amax),
    .nonfinite    (nonfinite)
  );

endmodule
