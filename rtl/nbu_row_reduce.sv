module nbu_row_reduce #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_last,
  input  logic                in_parity,
  input  logic [LANES*32-1:0] in_g,
  input  logic [LANES*32-1:0] in_gx,
  input  logic [31:0]         rstd,
  output logic                coef_valid,
  output logic [31:0]         c1,
  output logic [31:0]         c2
);

  localparam int LANE_SUM_LAT = (LANES == 4) ? 4 : (LANES == 2) ? 2 : 0;
  localparam int SUMS = 2;

  // pipeline clock
  logic busy;
  logic gate_enable;
  logic gclk;

  assign gate_enable = in_valid | busy | ~rst_n;

  nbu_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // lane sums of g and gx
  logic [31:0] lane_sum [SUMS];

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_lane_sum
    logic [LANES*32-1:0] values;

    assign values = (sum == 0) ? in_g : in_gx;

    if (LANES == 1) begin : g_one
      assign lane_sum[sum] = values;
    end else if (LANES == 2) begin : g_two
      nbu_fp32_add u_add (
        .clk (gclk),
        .a   (values[31:0]),
        .b   (values[63:32]),
        .y   (lane_sum[sum])
      );
    end else begin : g_four
      logic [31:0] low_pair;
      logic [31:0] high_pair;

      nbu_fp32_add u_add_low (
        .clk (gclk),
        .a   (values[31:0]),
        .b   (values[63:32]),
        .y   (low_pair)
      );

      nbu_fp32_add u_add_high (
        .clk (gclk),
        .a   (values[95:64]),
        .b   (values[127:96]),
        .y   (high_pair)
      );

      nbu_fp32_add u_add_both (
        .clk (gclk),
        .a   (low_pair),
        .b   (high_pair),
        .y   (lane_sum[sum])
      );
    end
  end

  // step marks beside the lane sum
  logic step_valid;
  logic step_first;
  logic step_last;
  logic step_parity;
  logic lane_sum_busy;

  if (LANE_SUM_LAT == 0) begin : g_marks_direct
    assign step_valid = in_valid;
    assign step_first = in_first;
    assign step_last = in_last;
    assign step_parity = in_parity;
    assign lane_sum_busy = 1'b0;
  end else begin : g_marks_delayed
    logic [LANE_SUM_LAT-1:0] valid_pipe;
    logic [LANE_SUM_LAT-1:0] first_pipe;
    logic [LANE_SUM_LAT-1:0] last_pipe;
    logic [LANE_SUM_LAT-1:0] parity_pipe;

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        valid_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[LANE_SUM_LAT-2:0], in_valid};
      end
    end

    always_ff @(posedge gclk) begin
      first_pipe <= {first_pipe[LANE_SUM_LAT-2:0], in_first};
      last_pipe <= {last_pipe[LANE_SUM_LAT-2:0], in_last};
      parity_pipe <= {parity_pipe[LANE_SUM_LAT-2:0], in_parity};
    end

    assign step_valid = valid_pipe[LANE_SUM_LAT-1];
    assign step_first = first_pipe[LANE_SUM_LAT-1];
    assign step_last = last_pipe[LANE_SUM_LAT-1];
    assign step_parity = parity_pipe[LANE_SUM_LAT-1];
    assign lane_sum_busy = valid_pipe != '0;
  end

  // lane sums are results of the primitives, for which add(v, -0) is v, so the
  // first lane sum of a partial passes the adder with -0 and every partial is
  // written from the adder. Partial 1 starts with the first odd step.
  logic [1:0] fresh;
  logic [1:0] fresh_now;
  logic       step_fresh;

  assign fresh_now = step_first ? 2'b11 : fresh;
  assign step_fresh = fresh_now[step_parity];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fresh <= 2'b00;
    end else if (step_valid) begin
      fresh <= fresh_now & ~(2'b01 << step_parity);
    end
  end

  // adder side pipeline and the row end, counted from the last step
  logic [1:0] add_valid;
  logic [1:0] add_parity;
  logic [7:0] row_end;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      add_valid <= '0;
      row_end <= '0;
    end else begin
      add_valid <= {add_valid[0], step_valid};
      row_end <= {row_end[6:0], step_valid & step_last};
    end
  end

  always_ff @(posedge gclk) begin
    add_parity <= {add_parity[0], step_parity};
  end

  // the adders combine the partials in the three cycles after the last step
  always_ff @(posedge gclk) begin
    if (rst_n && (row_end[2:0] != '0)) begin
      assert (!step_valid);
    end
  end

  // partial loops
  logic [31:0] row_sum [SUMS];

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_partial
    logic        combine_now;
    logic [31:0] current [2];
    logic [31:0] adder_a;
    logic [31:0] adder_b;
    logic [31:0] adder_y;

    // the gx loop combines a cycle after the g loop, to share the multiplier
    assign combine_now = row_end[1+sum];

    for (genvar index = 0; index < 2; index++) begin : g_current
      logic        write;
      logic        pclk;
      logic [31:0] value;

      assign write = add_valid[1] & (add_parity[1] == index[0]);
      assign current[index] = write ? adder_y : value;

      nbu_clock_gate u_gate (
        .clk     (clk),
        .en      (write),
        .test_en (scan_en),
        .gclk    (pclk)
      );

      always_ff @(posedge pclk) begin
        value <= adder_y;
      end
    end

    always_comb begin
      if (combine_now) begin
        adder_a = current[0];
        adder_b = current[1];
      end else if (step_fresh) begin
        adder_a = 32'h8000_0000;
        adder_b = lane_sum[sum];
      end else begin
        adder_a = current[step_parity];
        adder_b = lane_sum[sum];
      end
    end

    nbu_fp32_add u_add (
      .clk (gclk),
      .a   (adder_a),
      .b   (adder_b),
      .y   (adder_y)
    );

    assign row_sum[sum] = adder_y;
  end

  // c = mul(rstd, mul(S, 2^-12)), where the scaling is exact but for the flush
  // and is done as an exponent step in front of the multiplier
  logic        coef_select;
  logic [31:0] row_sum_selected;
  logic [7:0]  row_sum_exp;
  logic [7:0]  mean_sum_exp;
  logic [31:0] mean_sum;
  logic [31:0] coefficient;

  assign coef_select = row_end[4];
  assign row_sum_selected = coef_select ? row_sum[1] : row_sum[0];
  assign row_sum_exp = row_sum_selected[30:23];

  // a flushed sum keeps its fraction, which the multiplier ignores below an
  // exponent field of zero, to keep the compare off the fraction bits
  always_comb begin
    if (row_sum_exp == 8'hFF) begin
      mean_sum_exp = row_sum_exp;
    end else if (row_sum_exp <= 8'd12) begin
      mean_sum_exp = 8'd0;
    end else begin
      mean_sum_exp = row_sum_exp - 8'd12;
    end
  end

  assign mean_sum = {row_sum_selected[31], mean_sum_exp, row_sum_selected[22:0]};

  nbu_fp32_mul u_coefficient (
    .clk (gclk),
    .a   (rstd),
    .b   (mean_sum),
    .y   (coefficient)
  );

  // c1 waits a cycle for c2, so that both change with coef_valid and a reset
  // in between leaves them as they were
  logic [31:0] c1_early;
  logic        early_clk;
  logic        coef_clk;

  nbu_clock_gate u_early_gate (
    .clk     (clk),
    .en      (row_end[5]),
    .test_en (scan_en),
    .gclk    (early_clk)
  );

  always_ff @(posedge early_clk) begin
    c1_early <= coefficient;
  end

  nbu_clock_gate u_coef_gate (
    .clk     (clk),
    .en      (row_end[6] & rst_n),
    .test_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    c1 <= c1_early;
    c2 <= coefficient;
  end

  assign coef_valid = row_end[7];
  assign busy = lane_sum_busy | (add_valid != '0) | (row_end != '0);

endmodule
