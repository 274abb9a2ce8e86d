module nbu_lane #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic                in_pass,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [7:0]          in_x,
  input  logic [7:0]          in_dy,
  input  logic [15:0]         in_gamma,
  input  logic                fmt_x,
  input  logic                fmt_dy,
  input  logic [31:0]         mean,
  input  logic [31:0]         rstd,
  input  logic [31:0]         c1,
  input  logic [31:0]         c2,
  output logic                p1_valid,
  output logic [TAG_BITS-1:0] p1_tag,
  output logic [31:0]         p1_g,
  output logic [31:0]         p1_gx,
  output logic [31:0]         p1_pw,
  output logic [31:0]         p1_df,
  output logic                p2_valid,
  output logic [TAG_BITS-1:0] p2_tag,
  output logic [31:0]         p2_dx
);

  // mean and the formats are read in the cycle of the step, rstd two and four
  // cycles later, c2 four and c1 six cycles later, so they must hold that long
  localparam int LAT_P1 = 6;
  localparam int LAT_P2 = 10;

  // step pipeline
  logic [LAT_P2:1] valid;
  logic [LAT_P2:1] pass;
  logic [TAG_BITS-1:0] tag [LAT_P2+1];
  logic            gate_enable;
  logic            gclk;

  assign gate_enable = in_valid | (valid != '0) | ~rst_n;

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
      valid <= {valid[LAT_P2-1:1], in_valid};
    end
  end

  assign tag[0] = in_tag;

  always_ff @(posedge gclk) begin
    pass <= {pass[LAT_P2-1:1], in_pass};
    for (int stage = 1; stage <= LAT_P2; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  // widening
  logic [31:0] x_wide;
  logic [31:0] dy_wide;
  logic [31:0] gamma_wide;

  nbu_fp8_widen u_widen_x (
    .code   (in_x),
    .format (fmt_x),
    .value  (x_wide)
  );

  nbu_fp8_widen u_widen_dy (
    .code   (in_dy),
    .format (fmt_dy),
    .value  (dy_wide)
  );

  assign gamma_wide = {in_gamma, 16'h0000};

  // d = sub(xf, mean), g = mul(df, gm)
  logic [31:0] centered;
  logic [31:0] gradient;

  nbu_fp32_add u_center (
    .clk (gclk),
    .a   (x_wide),
    .b   ({~mean[31], mean[30:0]}),
    .y   (centered)
  );

  nbu_fp32_mul u_gradient (
    .clk (gclk),
    .a   (dy_wide),
    .b   (gamma_wide),
    .y   (gradient)
  );

  // xhat = mul(d, rstd)
  logic [31:0] normalized;

  nbu_fp32_mul u_normalize (
    .clk (gclk),
    .a   (centered),
    .b   (rstd),
    .y   (normalized)
  );

  // a widened fp8 code has at most three fraction bits and g, an exact product,
  // at most eleven, so only the upper bits are carried and the zeros below trim
  // the multipliers that they feed
  logic [11:0] dy_upper [1:LAT_P1];
  logic [19:0] gradient_upper [3:LAT_P1];

  always_ff @(posedge gclk) begin
    dy_upper[1] <= dy_wide[31:20];
    for (int stage = 2; stage <= LAT_P1; stage++) begin
      dy_upper[stage] <= dy_upper[stage-1];
    end
    gradient_upper[3] <= gradient[31:12];
    for (int stage = 4; stage <= LAT_P1; stage++) begin
      gradient_upper[stage] <= gradient_upper[stage-1];
    end
  end

  // gx = mul(g, xhat) or t1 = mul(rstd, g)
  logic [31:0] gradient_operand;
  logic [31:0] weight_operand;
  logic [31:0] product_g;

  assign gradient_operand = {gradient_upper[4], 12'h000};
  assign weight_operand = pass[4] ? rstd : normalized;

  nbu_fp32_mul u_product_g (
    .clk (gclk),
    .a   (gradient_operand),
    .b   (weight_operand),
    .y   (product_g)
  );

  // pw = mul(df, xhat) or t2 = mul(xhat, c2)
  logic [31:0] scale_operand;
  logic [31:0] product_x;

  assign scale_operand = pass[4] ? c2 : {dy_upper[4], 20'h00000};

  nbu_fp32_mul u_product_x (
    .clk (gclk),
    .a   (normalized),
    .b   (scale_operand),
    .y   (product_x)
  );

  // t3 = add(t2, c1)
  logic [31:0] offset;

  nbu_fp32_add u_offset (
    .clk (gclk),
    .a   (product_x),
    .b   (c1),
    .y   (offset)
  );

  // dx = sub(t1, t3)
  logic [31:0] scaled_gradient [7:8];

  always_ff @(posedge gclk) begin
    scaled_gradient[7] <= product_g;
    scaled_gradient[8] <= scaled_gradient[7];
  end

  nbu_fp32_add u_difference (
    .clk (gclk),
    .a   (scaled_gradient[8]),
    .b   ({~offset[31], offset[30:0]}),
    .y   (p2_dx)
  );

  // outputs
  assign p1_valid = valid[LAT_P1] & ~pass[LAT_P1];
  assign p1_tag = tag[LAT_P1];
  assign p1_g = {gradient_upper[LAT_P1], 12'h000};
  assign p1_gx = product_g;
  assign p1_pw = product_x;
  assign p1_df = {dy_upper[LAT_P1], 20'h00000};

  assign p2_valid = valid[LAT_P2] & pass[LAT_P2];
  assign p2_tag = tag[LAT_P2];

endmodule
