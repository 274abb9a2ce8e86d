diff -ru a/rtl/nbu.sv b/rtl/nbu.sv
--- a/rtl/nbu.sv	2026-12-22 20:55:19.587036762 +0000
+++ b/rtl/nbu.sv	2026-12-22 20:21:00.222526417 +0000
@@ -338,6 +338,7 @@
   logic [TAG_BITS-1:0] quant_tag;
   logic [LANES*8-1:0]  quant_q;
   logic                sat_pulse;
+  logic                nonfinite;
 
   nbu_quant #(
     .LANES    (LANES),
@@ -357,7 +358,8 @@
     .out_q         (quant_q),
     .sat_pulse     (sat_pulse),
     .amax_valid    (amax_valid),
-    .amax          (amax)
+    .amax          (amax),
+    .nonfinite     (nonfinite)
   );
 
   // gradient accumulator and dw output
@@ -449,6 +451,7 @@
     .ctl_irq      (ctl_irq),
     .tile_done    (tile_done),
     .saturated    (sat_pulse),
+    .nonfinite    (nonfinite),
     .last_context (last_context),
     .last_exp     (last_exp),
     .table_write  (table_write),
diff -ru a/rtl/nbu_ctl_regs.sv b/rtl/nbu_ctl_regs.sv
--- a/rtl/nbu_ctl_regs.sv	2026-12-22 20:55:19.594354412 +0000
+++ b/rtl/nbu_ctl_regs.sv	2026-12-22 20:21:00.222935170 +0000
@@ -29,6 +29,7 @@
   // core events and state
   input  logic        tile_done,
   input  logic        saturated,
+  input  logic        nonfinite,
   input  logic [4:0]  last_context,
   input  logic [7:0]  last_exp,
 
@@ -337,6 +338,7 @@
 
   // status, set by core events and cleared by writing one
   logic [1:0] status_q;
+  logic       nonfinite_q;
 
   // kept as one net for a metal-only change that adds a status bit
   (* keep *) logic status_read;
@@ -348,7 +350,7 @@
     if (is_context(core_addr_q)) begin
       core_value_q <= core_addr_q[0] ? {1'b0, read_exp, 23'd0} : {29'd0, read_format};
     end else if (status_read) begin
-      core_value_q <= {30'd0, status_q};
+      core_value_q <= {29'd0, nonfinite_q, status_q};
     end else begin
       case (core_addr_q)
         WORD_LAST_CONTEXT: core_value_q <= {27'd0, last_context};
@@ -405,6 +407,15 @@
     end
   end
 
+  // NONFINITE, on the free-running clock
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      nonfinite_q <= 1'b0;
+    end else begin
+      nonfinite_q <= (nonfinite_q & ~(status_clear_q & w_data_q[2])) | nonfinite;
+    end
+  end
+
   // interrupt, a level one control cycle after the status
   logic irq_q;
 
@@ -412,7 +423,7 @@
     if (!ctl_rst_n) begin
       irq_q <= 1'b0;
     end else begin
-      irq_q <= |(status_q & irq_enable_q);
+      irq_q <= |(status_q & irq_enable_q) | (nonfinite_q & irq_enable_q[1]);
     end
   end
 
diff -ru a/rtl/nbu_quant.sv b/rtl/nbu_quant.sv
--- a/rtl/nbu_quant.sv	2026-12-22 20:55:19.627099955 +0000
+++ b/rtl/nbu_quant.sv	2026-12-22 20:55:20.073393598 +0000
@@ -16,7 +16,8 @@
   output logic [LANES*8-1:0]  out_q,
   output logic                sat_pulse,
   output logic                amax_valid,
-  output logic [31:0]         amax
+  output logic [31:0]         amax,
+  output logic                nonfinite
 );
 
   // pipeline clock
@@ -67,6 +68,16 @@
   assign out_tag = tag[1];
   assign sat_pulse = valid[1] & (saturated != '0);
 
+  // NaN and infinite dx, whose exponent field is all ones, are left out
+  // of the amax and recorded in the status
+  logic [LANES-1:0] lane_nonfinite;
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_nonfinite
+    assign lane_nonfinite[lane] = &in_dx[32*lane+30:32*lane+23];
+  end
+
+  assign nonfinite = in_valid & (lane_nonfinite != '0);
+
   // lane maximum of |dx| as 31-bit integers
   logic [30:0] lane_max;
 
@@ -76,13 +87,17 @@
     // kept as one net, so that a metal-only change can qualify the choice
     (* keep *) logic high_wins;
     assign high_wins = in_dx[62:32] > in_dx[30:0];
-    assign lane_max = high_wins ? in_dx[62:32] : in_dx[30:0];
+    assign lane_max = ((high_wins & ~lane_nonfinite[1]) | lane_nonfinite[0]) ? in_dx[62:32] : in_dx[30:0];
   end else begin : g_max_four
     logic [30:0] low_max;
     logic [30:0] high_max;
-    assign low_max = (in_dx[62:32] > in_dx[30:0]) ? in_dx[62:32] : in_dx[30:0];
-    assign high_max = (in_dx[126:96] > in_dx[94:64]) ? in_dx[126:96] : in_dx[94:64];
-    assign lane_max = (high_max > low_max) ? high_max : low_max;
+    logic        low_nonfinite;
+    logic        high_nonfinite;
+    assign low_max = (((in_dx[62:32] > in_dx[30:0]) & ~lane_nonfinite[1]) | lane_nonfinite[0]) ? in_dx[62:32] : in_dx[30:0];
+    assign high_max = (((in_dx[126:96] > in_dx[94:64]) & ~lane_nonfinite[3]) | lane_nonfinite[2]) ? in_dx[126:96] : in_dx[94:64];
+    assign low_nonfinite = &lane_nonfinite[1:0];
+    assign high_nonfinite = &lane_nonfinite[3:2];
+    assign lane_max = (((high_max > low_max) & ~high_nonfinite) | low_nonfinite) ? high_max : low_max;
   end
 
   logic [30:0] lane_max_q;
@@ -112,12 +127,15 @@
   logic        amax_clk;
   (* keep *) logic amax_take;
 
+  logic        amax_update;
+
   assign amax_take = lane_max_valid & (lane_max_q > amax_q);
+  assign amax_update = amax_take & ~(&lane_max_q[30:23]);
   assign amax_clear = amax_valid | ~rst_n;
 
   nbu_clock_gate u_amax_gate (
     .clk     (clk),
-    .en      (amax_take | amax_clear),
+    .en      (amax_update | amax_clear),
     .test_en (scan_en),
     .gclk    (amax_clk)
   );
