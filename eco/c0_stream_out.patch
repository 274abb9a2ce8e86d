diff -ru a/rtl/nbu_dw_out.sv b/rtl/nbu_dw_out.sv
--- a/rtl/nbu_dw_out.sv	2026-12-23 19:01:16.814862967 +0000
+++ b/rtl/nbu_dw_out.sv	2026-12-23 19:02:16.103495208 +0000
@@ -35,38 +35,42 @@
   assign head_data = half_q ? slot_word[read_q][127:64] : slot_word[read_q][63:0];
   assign head_last = half_q & slot_last[read_q];
 
-  // dw_tready reaches clock gates only, so that a beat can leave every cycle
-  logic out_valid_q;
-  logic transfer;
-  logic load;
-  logic pop;
-  logic out_clk;
-  logic out_data_clk;
+  // dw_tready reaches only the load enables of the output and skid registers,
+  // as hold muxes on their inputs. The queue moves on the skid's fill state
+  // alone, and a beat that it gives up while the output register stalls waits
+  // in the skid, so that no clock gate waits for dw_tready.
+  logic        out_valid_q;
+  logic        skid_valid_q;
+  logic [63:0] skid_data_q;
+  logic        skid_last_q;
+  logic        transfer;
+  logic        out_free;
+  logic        take;
+  logic        pop;
+  logic        out_data_clk;
+  logic        skid_clk;
 
   assign dw_tvalid = out_valid_q & rst_n;
   assign transfer = dw_tvalid & dw_tready;
-  assign load = (!out_valid_q | transfer) & head_valid;
-  assign pop = load & half_q;
+  assign out_free = !out_valid_q | transfer;
+  assign take = head_valid & !skid_valid_q;
+  assign pop = take & half_q;
 
-  // output register
-  nbu_clock_gate u_out_gate (
-    .clk     (clk),
-    .en      (load | transfer | ~rst_n),
-    .test_en (scan_en),
-    .gclk    (out_clk)
-  );
-
-  always_ff @(posedge out_clk) begin
+  // output and skid valid
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_valid_q <= 1'b0;
+      skid_valid_q <= 1'b0;
     end else begin
-      out_valid_q <= head_valid;
+      out_valid_q <= !out_free | skid_valid_q | head_valid;
+      skid_valid_q <= !out_free & (skid_valid_q | head_valid);
     end
   end
 
+  // output register, from the skid first
   nbu_clock_gate u_out_data_gate (
     .clk     (clk),
-    .en      (load | ~rst_n),
+    .en      (skid_valid_q | head_valid | ~rst_n),
     .test_en (scan_en),
     .gclk    (out_data_clk)
   );
@@ -75,12 +79,25 @@
     if (!rst_n) begin
       dw_tdata <= '0;
       dw_tlast <= 1'b0;
-    end else begin
-      dw_tdata <= head_data;
-      dw_tlast <= head_last;
+    end else if (out_free) begin
+      dw_tdata <= skid_valid_q ? skid_data_q : head_data;
+      dw_tlast <= skid_valid_q ? skid_last_q : head_last;
     end
   end
 
+  // skid register, written with each beat taken behind a full output register
+  nbu_clock_gate u_skid_gate (
+    .clk     (clk),
+    .en      (take & out_valid_q),
+    .test_en (scan_en),
+    .gclk    (skid_clk)
+  );
+
+  always_ff @(posedge skid_clk) begin
+    skid_data_q <= head_data;
+    skid_last_q <= head_last;
+  end
+
   // queue pointers
   logic write_clk;
   logic half_clk;
@@ -103,7 +120,7 @@
 
   nbu_clock_gate u_half_gate (
     .clk     (clk),
-    .en      (load | ~rst_n),
+    .en      (take | ~rst_n),
     .test_en (scan_en),
     .gclk    (half_clk)
   );
@@ -181,7 +198,7 @@
     assign slot_valid[slot] = 1'b0;
   end
 
-  // a slot is free once its second column is in the output register
+  // a slot is free once its second column has left the queue
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       slot_free <= 1'b0;
diff -ru a/rtl/nbu_dx_out.sv b/rtl/nbu_dx_out.sv
--- a/rtl/nbu_dx_out.sv	2026-12-23 19:01:16.814955296 +0000
+++ b/rtl/nbu_dx_out.sv	2026-12-23 19:02:16.103783353 +0000
@@ -72,7 +72,7 @@
     assign pack_data = {in_q, low_q};
   end
 
-  // beat queue behind the output register, with a valid bit a slot
+  // beat queue behind the output and skid registers, with a valid bit a slot
   logic [32:0]     slot_beat [SLOTS];
   logic            slot_valid [SLOTS];
   logic [BITS-1:0] write_q;
@@ -85,40 +85,44 @@
   assign source_valid = !queue_empty | pack_valid;
   assign source_beat = queue_empty ? {pack_last, pack_data} : slot_beat[read_q];
 
-  // dx_tready reaches clock gates only, so that the stream keeps its rate
-  logic out_valid_q;
-  logic transfer;
-  logic load;
-  logic push;
-  logic pop;
-  logic out_clk;
-  logic out_data_clk;
+  // dx_tready reaches only the load enables of the output and skid registers,
+  // as hold muxes on their inputs. The queue, the bypass from the packer and
+  // the credit move on the skid's fill state alone, and a beat that they give
+  // up while the output register stalls waits in the skid, so that no clock
+  // gate waits for dx_tready.
+  logic        out_valid_q;
+  logic        skid_valid_q;
+  logic [32:0] skid_beat_q;
+  logic        transfer;
+  logic        out_free;
+  logic        take;
+  logic        push;
+  logic        pop;
+  logic        out_data_clk;
+  logic        skid_clk;
 
   assign dx_tvalid = out_valid_q & rst_n;
   assign transfer = dx_tvalid & dx_tready;
-  assign load = (!out_valid_q | transfer) & source_valid;
-  assign pop = load & !queue_empty;
-  assign push = pack_valid & !(load & queue_empty);
+  assign out_free = !out_valid_q | transfer;
+  assign take = source_valid & !skid_valid_q;
+  assign pop = take & !queue_empty;
+  assign push = pack_valid & !(take & queue_empty);
 
-  // output register
-  nbu_clock_gate u_out_gate (
-    .clk     (clk),
-    .en      (load | transfer | ~rst_n),
-    .test_en (scan_en),
-    .gclk    (out_clk)
-  );
-
-  always_ff @(posedge out_clk) begin
+  // output and skid valid
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_valid_q <= 1'b0;
+      skid_valid_q <= 1'b0;
     end else begin
-      out_valid_q <= source_valid;
+      out_valid_q <= !out_free | skid_valid_q | source_valid;
+      skid_valid_q <= !out_free & (skid_valid_q | source_valid);
     end
   end
 
+  // output register, from the skid first
   nbu_clock_gate u_out_data_gate (
     .clk     (clk),
-    .en      (load | ~rst_n),
+    .en      (skid_valid_q | source_valid | ~rst_n),
     .test_en (scan_en),
     .gclk    (out_data_clk)
   );
@@ -127,11 +131,23 @@
     if (!rst_n) begin
       dx_tdata <= '0;
       dx_tlast <= 1'b0;
-    end else begin
-      {dx_tlast, dx_tdata} <= source_beat;
+    end else if (out_free) begin
+      {dx_tlast, dx_tdata} <= skid_valid_q ? skid_beat_q : source_beat;
     end
   end
 
+  // skid register, written with each beat taken behind a full output register
+  nbu_clock_gate u_skid_gate (
+    .clk     (clk),
+    .en      (take & out_valid_q),
+    .test_en (scan_en),
+    .gclk    (skid_clk)
+  );
+
+  always_ff @(posedge skid_clk) begin
+    skid_beat_q <= source_beat;
+  end
+
   // queue pointers
   logic write_clk;
   logic read_clk;
@@ -207,12 +223,12 @@
     assign slot_valid[slot] = valid_q;
   end
 
-  // credit back to the sequencer a cycle after the beat leaves
+  // credit back to the sequencer a cycle after the beat leaves the queue
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       beat_sent <= 1'b0;
     end else begin
-      beat_sent <= transfer;
+      beat_sent <= take;
     end
   end
 
