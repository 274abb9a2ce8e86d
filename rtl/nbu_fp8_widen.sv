module nbu_fp8_widen (
  input  logic [7:0]  code,
  input  logic        format,
  output logic [31:0] value
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  logic        sign;
  logic [4:0]  exponent;
  logic [2:0]  mantissa;
  logic        nan;
  logic        inf;

  // fields by format, E4M3 when format is 0
  assign sign = code[7];
  assign exponent = format ? code[6:2] : {1'b0, code[6:3]};
  assign mantissa = format ? {code[1:0], 1'b0} : code[2:0];
  assign nan = format ? (code[6:2] == 5'h1F) & (code[1:0] != 2'd0) : (code[6:0] == 7'h7F);
  assign inf = format & (code[6:2] == 5'h1F) & (code[1:0] == 2'd0);

  // subnormals, with the E5M2 mantissa aligned to three bits
  logic [7:0] bias_offset;
  logic [7:0] normal_exp;
  logic [7:0] subnormal_exp;
  logic [2:0] subnormal_fraction;

  assign bias_offset = format ? 8'd112 : 8'd120;
  assign normal_exp = bias_offset + {3'd0, exponent};

  always_comb begin
    if (mantissa[2]) begin
      subnormal_exp = bias_offset;
      subnormal_fraction = {mantissa[1:0], 1'b0};
    end else if (mantissa[1]) begin
      subnormal_exp = bias_offset - 8'd1;
      subnormal_fraction = {mantissa[0], 2'b00};
    end else begin
      subnormal_exp = bias_offset - 8'd2;
      subnormal_fraction = 3'b000;
    end
  end

  always_comb begin
    if (nan) begin
      value = CANONICAL_NAN;
    end else if (inf) begin
      value = {sign, 8'hFF, 23'd0};
    end else if (exponent != 5'd0) begin
      value = {sign, normal_exp, mantissa, 20'd0};
    end else if (mantissa != 3'd0) begin
      value = {sign, subnormal_exp, subnormal_fraction, 20'd0};
    end else begin
      value = {sign, 31'd0};
    end
  end

endmodule
