diff -ru a/rtl/nbu_row_reduce.sv b/rtl/nbu_row_reduce.sv
--- a/rtl/nbu_row_reduce.sv	2026-12-23 18:42:59.839879472 +0000
+++ b/rtl/nbu_row_reduce.sv	2026-12-23 18:45:14.142537606 +0000
@@ -77,12 +77,15 @@
     end
   end
 
-  // step marks beside the lane sum
+  // step marks beside the lane sum, and those of the next cycle where the
+  // lane sum has a pipeline
   logic step_valid;
   logic step_first;
   logic step_last;
   logic step_parity;
   logic lane_sum_busy;
+  logic next_step_first;
+  logic next_step_parity;
 
   if (LANE_SUM_LAT == 0) begin : g_marks_direct
     assign step_valid = in_valid;
@@ -90,6 +93,8 @@
     assign step_last = in_last;
     assign step_parity = in_parity;
     assign lane_sum_busy = 1'b0;
+    assign next_step_first = 1'b0;
+    assign next_step_parity = 1'b0;
   end else begin : g_marks_delayed
     logic [LANE_SUM_LAT-1:0] valid_pipe;
     logic [LANE_SUM_LAT-1:0] first_pipe;
@@ -115,6 +120,8 @@
     assign step_last = last_pipe[LANE_SUM_LAT-1];
     assign step_parity = parity_pipe[LANE_SUM_LAT-1];
     assign lane_sum_busy = valid_pipe != '0;
+    assign next_step_first = first_pipe[LANE_SUM_LAT-2];
+    assign next_step_parity = parity_pipe[LANE_SUM_LAT-2];
   end
 
   // lane sums are results of the primitives, for which add(v, -0) is v, so the
@@ -123,35 +130,41 @@
   logic [1:0] fresh;
   logic [1:0] fresh_now;
   logic       step_fresh;
+  logic [1:0] next_fresh;
 
   assign fresh_now = step_first ? 2'b11 : fresh;
   assign step_fresh = fresh_now[step_parity];
 
-  always_ff @(posedge gclk) begin
+  always_comb begin
     if (!rst_n) begin
-      fresh <= 2'b00;
+      next_fresh = 2'b00;
     end else if (step_valid) begin
-      fresh <= fresh_now & ~(2'b01 << step_parity);
+      next_fresh = fresh_now & ~(2'b01 << step_parity);
+    end else begin
+      next_fresh = fresh;
     end
   end
 
+  always_ff @(posedge gclk) begin
+    fresh <= next_fresh;
+  end
+
   // adder side pipeline and the row end, counted from the last step
   logic [1:0] add_valid;
   logic [1:0] add_parity;
   logic [7:0] row_end;
+  logic [1:0] next_add_valid;
+  logic [1:0] next_add_parity;
+  logic [7:0] next_row_end;
+
+  assign next_add_valid = rst_n ? {add_valid[0], step_valid} : 2'b00;
+  assign next_add_parity = {add_parity[0], step_parity};
+  assign next_row_end = rst_n ? {row_end[6:0], step_valid & step_last} : 8'd0;
 
   always_ff @(posedge gclk) begin
-    if (!rst_n) begin
-      add_valid <= '0;
-      row_end <= '0;
-    end else begin
-      add_valid <= {add_valid[0], step_valid};
-      row_end <= {row_end[6:0], step_valid & step_last};
-    end
-  end
-
-  always_ff @(posedge gclk) begin
-    add_parity <= {add_parity[0], step_parity};
+    add_valid <= next_add_valid;
+    add_parity <= next_add_parity;
+    row_end <= next_row_end;
   end
 
   // the adders combine the partials in the three cycles after the last step
@@ -161,30 +174,62 @@
     end
   end
 
+  // Operand selects of the partial adders, one-hot: adder_a from adder_y,
+  // partial 0, partial 1 or -0, adder_b from adder_y, partial 1 or the lane
+  // sum. Where the lane sum has a pipeline they are decoded a cycle early from
+  // the next state of the marks above and registered, which keeps the decode
+  // out of the two-cycle partial loop.
+  function automatic logic [6:0] operand_select(input logic combine, input logic step_is_fresh,
+                                                input logic parity, input logic [1:0] write);
+    logic [6:0] select;
+    if (combine) begin
+      select = {write[0], ~write[0], 1'b0, 1'b0, write[1], ~write[1], 1'b0};
+    end else if (step_is_fresh) begin
+      select = 7'b0001_001;
+    end else if (parity) begin
+      select = {write[1], 1'b0, ~write[1], 1'b0, 3'b001};
+    end else begin
+      select = {write[0], ~write[0], 1'b0, 1'b0, 3'b001};
+    end
+    return select;
+  endfunction
+
+  logic [1:0] write_now;
+  logic [1:0] next_write;
+  logic [1:0] next_fresh_now;
+  logic       next_step_fresh;
+
+  assign write_now = {add_valid[1] & add_parity[1], add_valid[1] & ~add_parity[1]};
+  assign next_write = {next_add_valid[1] & next_add_parity[1], next_add_valid[1] & ~next_add_parity[1]};
+  assign next_fresh_now = next_step_first ? 2'b11 : next_fresh;
+  assign next_step_fresh = next_fresh_now[next_step_parity];
+
   // partial loops
   logic [31:0] row_sum [SUMS];
 
   for (genvar sum = 0; sum < SUMS; sum++) begin : g_partial
-    logic        combine_now;
-    logic [31:0] current [2];
+    logic [31:0] partial [2];
+    logic [6:0]  select;
     logic [31:0] adder_a;
     logic [31:0] adder_b;
     logic [31:0] adder_y;
 
     // the gx loop combines a cycle after the g loop, to share the multiplier
-    assign combine_now = row_end[1+sum];
+    if (LANE_SUM_LAT == 0) begin : g_select_direct
+      assign select = operand_select(row_end[1+sum], step_fresh, step_parity, write_now);
+    end else begin : g_select_registered
+      always_ff @(posedge gclk) begin
+        select <= operand_select(next_row_end[1+sum], next_step_fresh, next_step_parity, next_write);
+      end
+    end
 
     for (genvar index = 0; index < 2; index++) begin : g_current
-      logic        write;
       logic        pclk;
       logic [31:0] value;
 
-      assign write = add_valid[1] & (add_parity[1] == index[0]);
-      assign current[index] = write ? adder_y : value;
-
       nbu_clock_gate u_gate (
         .clk     (clk),
-        .en      (write),
+        .en      (write_now[index]),
         .test_en (scan_en),
         .gclk    (pclk)
       );
@@ -192,21 +237,14 @@
       always_ff @(posedge pclk) begin
         value <= adder_y;
       end
-    end
 
-    always_comb begin
-      if (combine_now) begin
-        adder_a = current[0];
-        adder_b = current[1];
-      end else if (step_fresh) begin
-        adder_a = 32'h8000_0000;
-        adder_b = lane_sum[sum];
-      end else begin
-        adder_a = current[step_parity];
-        adder_b = lane_sum[sum];
-      end
+      assign partial[index] = value;
     end
 
+    assign adder_a = ({32{select[6]}} & adder_y) | ({32{select[5]}} & partial[0]) | ({32{select[4]}} & partial[1])
+                   | {select[3], 31'd0};
+    assign adder_b = ({32{select[2]}} & adder_y) | ({32{select[1]}} & partial[1]) | ({32{select[0]}} & lane_sum[sum]);
+
     nbu_fp32_add u_add (
       .clk (gclk),
       .a   (adder_a),
