module fp8_top (
  input  logic        clk,
  input  logic [7:0]  code,
  input  logic        format,
  output logic [31:0] wide,
  input  logic [31:0] value,
  input  logic [7:0]  scale_exp,
  input  logic        quant_format,
  output logic [7:0]  quant_code,
  output logic        saturated
);

  nbu_fp8_widen u_widen (
    .code   (code),
    .format (format),
    .value  (wide)
  );

  nbu_fp_quantize u_quantize (
    .clk       (clk),
    .value     (value),
    .scale_exp (scale_exp),
    .format    (quant_format),
    .code      (quant_code),
    .saturated (saturated)
  );

endmodule
