module fp32_top (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum,
  output logic [31:0] product
);

  nbu_fp32_add u_add (
    .clk (clk),
    .a   (a),
    .b   (b),
    .y   (sum)
  );

  nbu_fp32_mul u_mul (
    .clk (clk),
    .a   (a),
    .b   (b),
    .y   (product)
  );

endmodule
