module nbu_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // operand classes
  logic        a_zero;
  logic        b_zero;
  logic        a_max_exp;
  logic        b_max_exp;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_max_exp = a[30:23] == 8'hFF;
  assign b_max_exp = b[30:23] == 8'hFF;
  assign a_nan = a_max_exp & (a[22:0] != 23'd0);
  assign b_nan = b_max_exp & (b[22:0] != 23'd0);
  assign a_inf = a_max_exp & (a[22:0] == 23'd0);
  assign b_inf = b_max_exp & (b[22:0] == 23'd0);

  // order by magnitude
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic        larger_sign;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [7:0]  exp_diff;

  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign swap = b_magnitude > a_magnitude;
  assign larger = swap ? b_magnitude : a_magnitude;
  assign smaller = swap ? a_magnitude : b_magnitude;
  assign larger_sign = swap ? b[31] : a[31];
  assign diff_ab = a[30:23] - b[30:23];
  assign diff_ba = b[30:23] - a[30:23];
  assign exp_diff = swap ? diff_ba : diff_ab;

  // align the smaller operand
  logic [26:0] larger_significand;
  logic [26:0] smaller_significand;
  logic [4:0]  shift;
  logic [53:0] aligned_wide;
  logic        sticky;
  logic [27:0] larger_extended;
  logic [27:0] smaller_extended;
  logic        subtract;
  logic [27:0] sum;

  assign larger_significand = {larger[30:23] != 8'd0, larger[22:0], 3'b000};
  assign smaller_significand = {smaller[30:23] != 8'd0, smaller[22:0], 3'b000};
  assign shift = (exp_diff > 8'd27) ? 5'd27 : exp_diff[4:0];
  assign aligned_wide = {smaller_significand, 27'd0} >> shift;
  assign sticky = aligned_wide[26:0] != 27'd0;
  assign larger_extended = {1'b0, larger_significand};
  assign smaller_extended = {1'b0, aligned_wide[53:28], aligned_wide[27] | sticky};
  assign subtract = a[31] ^ b[31];
  assign sum = subtract ? larger_extended - smaller_extended : larger_extended + smaller_extended;

  // special results
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign special_nan = a_nan | b_nan | (a_inf & b_inf & subtract);
  assign special_inf = a_inf | b_inf;
  assign special_sign = a_inf ? a[31] : b[31];

  // first stage register
  logic [27:0] sum_q;
  logic [7:0]  exp_q;
  logic        sign_q;
  logic        zero_sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        inf_sign_q;

  always_ff @(posedge clk) begin
    sum_q <= sum;
    exp_q <= larger[30:23];
    sign_q <= larger_sign;
    zero_sign_q <= a[31] & b[31];
    nan_q <= special_nan;
    inf_q <= special_inf;
    inf_sign_q <= special_sign;
  end

  // normalize
  logic [4:0]  lead;
  logic        sum_zero;
  logic [26:0] normalized;

  nbu_fp_lzc #(
    .WIDTH (32)
  ) u_lzc (
    .value ({sum_q, 4'b0000}),
    .count (lead),
    .zero  (sum_zero)
  );

  assign normalized = sum_q[26:0] << lead;

  // round to nearest even
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [23:0] rounded;
  logic signed [9:0] exp_rounded;

  assign guard = normalized[3];
  assign rest = normalized[2:0] != 3'd0;
  assign round_up = guard & (rest | normalized[4]);
  assign rounded = {1'b0, normalized[26:4]} + {23'd0, round_up};
  assign exp_rounded = $signed({2'b00, exp_q}) + 10'sd1 - $signed({5'd0, lead}) + $signed({9'd0, rounded[23]});

  // result
  logic [31:0] result;

  always_comb begin
    if (nan_q) begin
      result = CANONICAL_NAN;
    end else if (inf_q) begin
      result = {inf_sign_q, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {zero_sign_q, 31'd0};
    end else if (exp_rounded <= 10'sd0) begin
      result = {sign_q, 31'd0};
    end else if (exp_rounded >= 10'sd255) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else begin
      result = {sign_q, exp_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
