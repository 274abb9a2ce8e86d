module reduce_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  in_valid,
  input  logic [2:0]  in_first,
  input  logic [2:0]  in_last,
  input  logic [2:0]  in_parity,
  input  logic [31:0] in_g [7],
  input  logic [31:0] in_gx [7],
  input  logic [31:0] rstd [3],
  output logic [2:0]  coef_valid,
  output logic [31:0] c1 [3],
  output logic [31:0] c2 [3]
);

  // instances at LANES = 1, 2 and 4 take lanes 0, 1 to 2 and 3 to 6
  for (genvar size = 0; size < 3; size++) begin : g_size
    localparam int LANES = 1 << size;
    localparam int FIRST = LANES - 1;
    logic [LANES*32-1:0] g;
    logic [LANES*32-1:0] gx;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign g[32*lane+31:32*lane] = in_g[FIRST+lane];
      assign gx[32*lane+31:32*lane] = in_gx[FIRST+lane];
    end

    nbu_row_reduce #(
      .LANES (LANES)
    ) u_reduce (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .in_valid   (in_valid[size]),
      .in_first   (in_first[size]),
      .in_last    (in_last[size]),
      .in_parity  (in_parity[size]),
      .in_g       (g),
      .in_gx      (gx),
      .rstd       (rstd[size]),
      .coef_valid (coef_valid[size]),
      .c1         (c1[size]),
      .c2         (c2[size])
    );
  end

endmodule
