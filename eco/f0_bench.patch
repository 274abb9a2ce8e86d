# F0: the bench's file list of F0's copy names the 256x256 model in place of the 256x128's; the repository's tb/files.f is unchanged
--- a/tb/files.f
+++ b/tb/files.f
@@ -1,7 +1,7 @@
 -y rtl
 +libext+.sv
 tb/models/fakeram_256x64.sv
-tb/models/fakeram_256x128.sv
+tb/models/fakeram7_256x256.sv
 tb/models/fakeram7_256x32.sv
 tb/models/ICGx2_ASAP7_75t_R.sv
 tb/nbu_tb.sv
--- /dev/null
+++ b/tb/models/fakeram7_256x256.sv
@@ -0,0 +1,24 @@
+module fakeram7_256x256 (
+  output logic [255:0] rd_out,
+  input  logic [7:0]   addr_in,
+  input  logic         we_in,
+  input  logic [255:0] wd_in,
+  input  logic         clk,
+  input  logic         ce_in
+);
+
+  logic [255:0] memory [256];
+
+  // a write replaces the word, and a cycle without ce_in leaves rd_out unknown
+  always_ff @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in) begin
+        memory[addr_in] <= wd_in;
+      end
+      rd_out <= memory[addr_in];
+    end else begin
+      rd_out <= 'x;
+    end
+  end
+
+endmodule
