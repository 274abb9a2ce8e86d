module nbu_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // rows left after each level of 3:2 compression
  function automatic int rows_after(input int levels);
    int rows;
    rows = 24;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_depth();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int DEPTH = tree_depth();

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_max_exp;
  logic b_max_exp;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_max_exp = a[30:23] == 8'hFF;
  assign b_max_exp = b[30:23] == 8'hFF;
  assign a_nan = a_max_exp & (a[22:0] != 23'd0);
  assign b_nan = b_max_exp & (b[22:0] != 23'd0);
  assign a_inf = a_max_exp & (a[22:0] == 23'd0);
  assign b_inf = b_max_exp & (b[22:0] == 23'd0);

  // partial products and carry-save tree
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  for (genvar level = 0; level <= DEPTH; level++) begin : g_tree
    localparam int ROWS = rows_after(level);
    logic [47:0] row [ROWS];

    if (level == 0) begin : g_products
      for (genvar index = 0; index < 24; index++) begin : g_row
        assign row[index] = {24'd0, b_significand & {24{a_significand[index]}}} << index;
      end
    end else begin : g_compress
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [47:0] x;
        logic [47:0] v;
        logic [47:0] w;
        assign x = g_tree[level-1].row[3*group];
        assign v = g_tree[level-1].row[3*group+1];
        assign w = g_tree[level-1].row[3*group+2];
        assign row[2*group] = x ^ v ^ w;
        assign row[2*group+1] = {(x[46:0] & v[46:0]) | (x[46:0] & w[46:0]) | (v[46:0] & w[46:0]), 1'b0};
      end

      for (genvar pass = 0; pass < ABOVE % 3; pass++) begin : g_pass
        assign row[2*GROUPS+pass] = g_tree[level-1].row[3*GROUPS+pass];
      end
    end
  end

  // special results
  logic special_nan;
  logic special_inf;
  logic special_zero;

  assign special_nan = a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
  assign special_inf = a_inf | b_inf;
  assign special_zero = a_zero | b_zero;

  // first stage register
  logic [47:0] sum_q;
  logic [47:0] carry_q;
  logic [8:0]  exp_sum_q;
  logic        sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    sum_q <= g_tree[DEPTH].row[0];
    carry_q <= g_tree[DEPTH].row[1];
    exp_sum_q <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
    sign_q <= a[31] ^ b[31];
    nan_q <= special_nan;
    inf_q <= special_inf;
    zero_q <= special_zero;
  end

  // product and normalization
  logic [47:0] product;
  logic        high;
  logic [22:0] fraction;
  logic        guard;
  logic        rest;

  assign product = sum_q + carry_q;
  assign high = product[47];
  assign fraction = high ? product[46:24] : product[45:23];
  assign guard = high ? product[23] : product[22];
  assign rest = high ? (product[22:0] != 23'd0) : (product[21:0] != 22'd0);

  // round to nearest even
  logic        round_up;
  logic [23:0] rounded;
  logic signed [10:0] exp_rounded;

  assign round_up = guard & (rest | fraction[0]);
  assign rounded = {1'b0, fraction} + {23'd0, round_up};
  assign exp_rounded = $signed({2'b00, exp_sum_q}) - 11'sd127 + $signed({10'd0, high}) + $signed({10'd0, rounded[23]});

  // result
  logic [31:0] result;

  always_comb begin
    if (nan_q) begin
      result = CANONICAL_NAN;
    end else if (inf_q) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else if (zero_q) begin
      result = {sign_q, 31'd0};
    end else if (exp_rounded <= 11'sd0) begin
      result = {sign_q, 31'd0};
    end else if (exp_rounded >= 11'sd255) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else begin
      result = {sign_q, exp_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
