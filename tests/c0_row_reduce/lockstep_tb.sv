module lockstep_tb;
  logic clk = 0;
  logic rst_n = 0;
  logic in_valid = 0, in_first = 0, in_last = 0, in_parity = 0;
  logic [63:0] in_g = 0, in_gx = 0;
  logic [31:0] rstd = 32'h3f800000;
  logic cv_a0, cv_c0;
  logic [31:0] c1_a0, c2_a0, c1_c0, c2_c0;
  nbu_row_reduce_a0 #(.LANES(2)) u_a0 (.clk, .rst_n, .scan_en(1'b0), .in_valid, .in_first, .in_last, .in_parity,
    .in_g, .in_gx, .rstd, .coef_valid(cv_a0), .c1(c1_a0), .c2(c2_a0));
  nbu_row_reduce #(.LANES(2)) u_c0 (.clk, .rst_n, .scan_en(1'b0), .in_valid, .in_first, .in_last, .in_parity,
    .in_g, .in_gx, .rstd, .coef_valid(cv_c0), .c1(c1_c0), .c2(c2_c0));
  always #5 clk = ~clk;
  function automatic logic [31:0] rand_fp();
    logic [31:0] v = $urandom;
    case ($urandom % 64)
      0: v[30:23] = 8'hff;
      1, 2, 3, 4: v[30:23] = 8'd0;
      5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16: v[30:23] = 8'd120 + ($urandom % 16);
      default: v[30:23] = 8'd100 + ($urandom % 60);
    endcase
    return v;
  endfunction
  int errors = 0, rows = 0, checks = 0, valids = 0, finite = 0;
  always @(negedge clk) if (rst_n && cv_a0) begin
    valids++;
    if (c1_a0[30:23] != 8'hff && c2_a0[30:23] != 8'hff) finite++;
  end
  always @(negedge clk) begin
    if (rst_n) begin
      checks++;
      if (cv_a0 !== cv_c0 || (cv_a0 && (c1_a0 !== c1_c0 || c2_a0 !== c2_c0))) begin
        errors++;
        if (errors < 10) $display("mismatch t=%0t cv %b %b c1 %h %h c2 %h %h", $time, cv_a0, cv_c0, c1_a0, c1_c0, c2_a0, c2_c0);
      end
    end
  end
  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
    for (int r = 0; r < 3000; r++) begin
      int steps = 1 + ($urandom % 12);
      // a reset now and then, in mid-row
      if ($urandom % 50 == 0) begin
        @(posedge clk); #1 rst_n = 0; in_valid = 0; @(posedge clk); #1 rst_n = 1;
      end
      for (int s = 0; s < steps; s++) begin
        while ($urandom % 3 == 0) begin @(posedge clk); #1 in_valid = 0; end
        @(posedge clk); #1;
        in_valid = 1; in_first = (s == 0); in_last = (s == steps - 1); in_parity = s[0];
        in_g = {rand_fp(), rand_fp()}; in_gx = {rand_fp(), rand_fp()};
        rstd = rand_fp();
      end
      @(posedge clk); #1 in_valid = 0; in_first = 0; in_last = 0;
      repeat (4 + ($urandom % 6)) @(posedge clk);
      rows++;
    end
    repeat (20) @(posedge clk);
    if (errors == 0 && valids > 0) begin
      $display("ROW REDUCE LOCKSTEP: PASS %0d rows, %0d cycles, %0d coefficients equal (%0d finite)", rows, checks, valids, finite);
    end else begin
      $display("ROW REDUCE LOCKSTEP: FAIL %0d of %0d cycles differ, %0d coefficients", errors, checks, valids);
    end
    $finish;
  end
endmodule
