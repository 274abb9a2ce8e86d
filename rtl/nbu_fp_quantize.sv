module nbu_fp_quantize (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [7:0]  scale_exp,
  input  logic        format,
  output logic [7:0]  code,
  output logic        saturated
);

  // value classes; the all-ones exponent is kept as one net, which the
  // metal-only B1 change reads as the lane's non-finite flag
  logic        zero;
  logic        nan;
  logic        inf;
  (* keep *) logic special;

  assign zero = value[30:23] == 8'd0;
  assign special = value[30:23] == 8'hFF;
  assign nan = special & (value[22:0] != 23'd0);
  assign inf = special & (value[22:0] == 23'd0);

  // exponent of the scaled value, exact because the scale is a power of two
  logic signed [9:0] exponent;
  logic              flushed;
  logic              overflowed;
  logic signed [9:0] min_exponent;
  logic              subnormal;

  assign exponent = $signed({2'b00, value[30:23]}) + $signed({2'b00, scale_exp}) - 10'sd254;
  assign flushed = exponent < -10'sd126;
  assign overflowed = exponent > 10'sd127;
  assign min_exponent = format ? -10'sd14 : -10'sd6;
  assign subnormal = exponent < min_exponent;

  // code before rounding: exponent field and kept mantissa bits
  logic [4:0]        keep_shift;
  logic signed [9:0] below_normal;
  logic [4:0]        shift;
  logic [37:0]       shifted;
  logic [11:0]       exponent_field;
  logic [11:0]       truncated;
  logic              guard;
  logic              sticky;

  assign keep_shift = format ? 5'd21 : 5'd20;
  assign below_normal = min_exponent - exponent;
  assign shift = subnormal ? ((below_normal > 10'sd5) ? 5'd26 : keep_shift + below_normal[4:0]) : keep_shift;
  assign shifted = 38'({1'b1, value[22:0], 26'd0} >> shift);
  assign exponent_field = format ? {2'b00, exponent + 10'sd14} << 2 : {2'b00, exponent + 10'sd6} << 3;
  assign truncated = (subnormal ? 12'd0 : exponent_field) + shifted[37:26];
  assign guard = shifted[25];
  assign sticky = shifted[24:0] != 25'd0;

  // first stage register
  logic [11:0] truncated_q;
  logic        guard_q;
  logic        sticky_q;
  logic        sign_q;
  logic        nan_q;
  logic        zero_q;
  logic        inf_q;
  logic        format_q;

  always_ff @(posedge clk) begin
    truncated_q <= truncated;
    guard_q <= guard;
    sticky_q <= sticky;
    sign_q <= value[31];
    nan_q <= nan;
    zero_q <= zero | (flushed & ~nan & ~inf);
    inf_q <= inf | (overflowed & ~zero & ~nan);
    format_q <= format;
  end

  // round to nearest even and saturate
  logic [11:0] rounded;
  logic [6:0]  largest;
  logic        saturate;
  logic [7:0]  result;

  assign rounded = truncated_q + {11'd0, guard_q & (sticky_q | truncated_q[0])};
  assign largest = format_q ? 7'h7B : 7'h7E;
  assign saturate = inf_q | (rounded > {5'd0, largest});

  always_comb begin
    if (nan_q) begin
      result = format_q ? 8'h7E : 8'h7F;
    end else if (zero_q) begin
      result = {sign_q, 7'd0};
    end else if (saturate) begin
      result = {sign_q, largest};
    end else begin
      result = {sign_q, rounded[6:0]};
    end
  end

  always_ff @(posedge clk) begin
    code <= result;
    saturated <= saturate & ~nan_q & ~zero_q;
  end

endmodule
