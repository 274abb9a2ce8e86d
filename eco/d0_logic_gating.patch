diff -ru a/rtl/nbu_grad_acc.sv b/rtl/nbu_grad_acc.sv
--- a/rtl/nbu_grad_acc.sv	2026-12-24 00:50:08.670987273 +0000
+++ b/rtl/nbu_grad_acc.sv	2026-12-24 01:17:20.279513732 +0000
@@ -274,22 +274,31 @@
   assign word_last = read_last_q;
 
   // dgamma and dbeta adders; a replace adds to -0, which returns every value
-  // that a lane can produce unchanged
+  // that a lane can produce unchanged. They are clocked only while a group
+  // enters one of their two stages.
   logic [127:0] operand [WORDS];
+  logic         add_clk;
+
+  nbu_clock_gate u_add_gate (
+    .clk     (clk),
+    .en      (stage_valid_q[DELAY] | stage_valid_q[DELAY+1]),
+    .test_en (scan_en),
+    .gclk    (add_clk)
+  );
 
   for (genvar w = 0; w < WORDS; w++) begin : g_word_add
     assign operand[w] = stage_replace_q[DELAY] ? {4{NEGATIVE_ZERO}} : read_word_q[w];
 
     for (genvar half = 0; half < 2; half++) begin : g_column
       nbu_fp32_add u_dgamma_add (
-        .clk (clk),
+        .clk (add_clk),
         .a   (operand[w][64*half +: 32]),
         .b   (delay_pw_q[DELAY-1][32*(2*w+half) +: 32]),
         .y   (write_data[w][64*half +: 32])
       );
 
       nbu_fp32_add u_dbeta_add (
-        .clk (clk),
+        .clk (add_clk),
         .a   (operand[w][64*half+32 +: 32]),
         .b   (delay_df_q[DELAY-1][32*(2*w+half) +: 32]),
         .y   (write_data[w][64*half+32 +: 32])
diff -ru a/rtl/nbu_lane.sv b/rtl/nbu_lane.sv
--- a/rtl/nbu_lane.sv	2026-12-24 00:50:08.671181467 +0000
+++ b/rtl/nbu_lane.sv	2026-12-24 01:17:20.279204102 +0000
@@ -35,7 +35,8 @@
   // step pipeline
   logic [LAT_P2:1] valid;
   logic [LAT_P2:1] pass;
-  logic [TAG_BITS-1:0] tag [LAT_P2+1];
+  logic [TAG_BITS-1:0] tag [LAT_P1+1];
+  logic [TAG_BITS-1:0] tail_tag [LAT_P1+1:LAT_P2];
   logic            gate_enable;
   logic            gclk;
 
@@ -60,11 +61,45 @@
 
   always_ff @(posedge gclk) begin
     pass <= {pass[LAT_P2-1:1], in_pass};
-    for (int stage = 1; stage <= LAT_P2; stage++) begin
+    for (int stage = 1; stage <= LAT_P1; stage++) begin
       tag[stage] <= tag[stage-1];
     end
   end
 
+  // Stages past LAT_P1 serve pass two alone, and the last two stages of the
+  // pass-one outputs serve pass one alone. Each group is clocked only while a
+  // step of its pass enters one of its stages, so that it holds still while
+  // the lane works on the other pass. Either enable implies that of the
+  // lane's own gate, so both gates take the free-running clock.
+  logic tail_enable;
+  logic tail_clk;
+  logic head_enable;
+  logic head_clk;
+
+  assign tail_enable = |(valid[LAT_P2-1:LAT_P1] & pass[LAT_P2-1:LAT_P1]);
+  assign head_enable = |(valid[LAT_P1-1:LAT_P1-2] & ~pass[LAT_P1-1:LAT_P1-2]);
+
+  nbu_clock_gate u_tail_gate (
+    .clk     (clk),
+    .en      (tail_enable),
+    .test_en (scan_en),
+    .gclk    (tail_clk)
+  );
+
+  nbu_clock_gate u_head_gate (
+    .clk     (clk),
+    .en      (head_enable),
+    .test_en (scan_en),
+    .gclk    (head_clk)
+  );
+
+  always_ff @(posedge tail_clk) begin
+    tail_tag[LAT_P1+1] <= tag[LAT_P1];
+    for (int stage = LAT_P1 + 2; stage <= LAT_P2; stage++) begin
+      tail_tag[stage] <= tail_tag[stage-1];
+    end
+  end
+
   // widening
   logic [31:0] x_wide;
   logic [31:0] dy_wide;
@@ -115,18 +150,25 @@
   // a widened fp8 code has at most three fraction bits and g, an exact product,
   // at most eleven, so only the upper bits are carried and the zeros below trim
   // the multipliers that they feed
-  logic [11:0] dy_upper [1:LAT_P1];
-  logic [19:0] gradient_upper [3:LAT_P1];
+  logic [11:0] dy_upper [1:LAT_P1-2];
+  logic [19:0] gradient_upper [3:LAT_P1-2];
+  logic [11:0] dy_output [LAT_P1-1:LAT_P1];
+  logic [19:0] gradient_output [LAT_P1-1:LAT_P1];
 
   always_ff @(posedge gclk) begin
     dy_upper[1] <= dy_wide[31:20];
-    for (int stage = 2; stage <= LAT_P1; stage++) begin
+    for (int stage = 2; stage <= LAT_P1 - 2; stage++) begin
       dy_upper[stage] <= dy_upper[stage-1];
     end
     gradient_upper[3] <= gradient[31:12];
-    for (int stage = 4; stage <= LAT_P1; stage++) begin
-      gradient_upper[stage] <= gradient_upper[stage-1];
-    end
+    gradient_upper[4] <= gradient_upper[3];
+  end
+
+  always_ff @(posedge head_clk) begin
+    dy_output[LAT_P1-1] <= dy_upper[LAT_P1-2];
+    dy_output[LAT_P1] <= dy_output[LAT_P1-1];
+    gradient_output[LAT_P1-1] <= gradient_upper[LAT_P1-2];
+    gradient_output[LAT_P1] <= gradient_output[LAT_P1-1];
   end
 
   // gx = mul(g, xhat) or t1 = mul(rstd, g)
@@ -161,7 +203,7 @@
   logic [31:0] offset;
 
   nbu_fp32_add u_offset (
-    .clk (gclk),
+    .clk (tail_clk),
     .a   (product_x),
     .b   (c1),
     .y   (offset)
@@ -170,13 +212,13 @@
   // dx = sub(t1, t3)
   logic [31:0] scaled_gradient [7:8];
 
-  always_ff @(posedge gclk) begin
+  always_ff @(posedge tail_clk) begin
     scaled_gradient[7] <= product_g;
     scaled_gradient[8] <= scaled_gradient[7];
   end
 
   nbu_fp32_add u_difference (
-    .clk (gclk),
+    .clk (tail_clk),
     .a   (scaled_gradient[8]),
     .b   ({~offset[31], offset[30:0]}),
     .y   (p2_dx)
@@ -185,12 +227,12 @@
   // outputs
   assign p1_valid = valid[LAT_P1] & ~pass[LAT_P1];
   assign p1_tag = tag[LAT_P1];
-  assign p1_g = {gradient_upper[LAT_P1], 12'h000};
+  assign p1_g = {gradient_output[LAT_P1], 12'h000};
   assign p1_gx = product_g;
   assign p1_pw = product_x;
-  assign p1_df = {dy_upper[LAT_P1], 20'h00000};
+  assign p1_df = {dy_output[LAT_P1], 20'h00000};
 
   assign p2_valid = valid[LAT_P2] & pass[LAT_P2];
-  assign p2_tag = tag[LAT_P2];
+  assign p2_tag = tail_tag[LAT_P2];
 
 endmodule
