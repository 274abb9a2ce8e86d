diff -ru a/rtl/nbu_sram_256x128.sv b/rtl/nbu_sram_256x128.sv
--- a/rtl/nbu_sram_256x128.sv	2026-12-24 00:22:16.287486923 +0000
+++ b/rtl/nbu_sram_256x128.sv	2026-12-24 00:22:19.123529604 +0000
@@ -53,12 +53,22 @@
 
   logic [127:0] macro_read_data;
 
+  // the macro is clocked only in the cycles it is selected
+  logic         macro_clk;
+
+  nbu_clock_gate u_macro_gate (
+    .clk     (clk),
+    .en      (select_q),
+    .test_en (scan_en),
+    .gclk    (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
     .rd_out  (macro_read_data),
     .addr_in (address_q),
     .we_in   (write_q),
     .wd_in   (write_data_q),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (select_q)
   );
 
diff -ru a/rtl/nbu_sram_256x32.sv b/rtl/nbu_sram_256x32.sv
--- a/rtl/nbu_sram_256x32.sv	2026-12-24 00:22:16.287518592 +0000
+++ b/rtl/nbu_sram_256x32.sv	2026-12-24 00:22:19.124138103 +0000
@@ -53,12 +53,22 @@
 
   logic [31:0] macro_read_data;
 
+  // the macro is clocked only in the cycles it is selected
+  logic        macro_clk;
+
+  nbu_clock_gate u_macro_gate (
+    .clk     (clk),
+    .en      (select_q),
+    .test_en (scan_en),
+    .gclk    (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
     .rd_out  (macro_read_data),
     .addr_in (address_q),
     .we_in   (write_q),
     .wd_in   (write_data_q),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (select_q)
   );
 
diff -ru a/rtl/nbu_sram_256x64.sv b/rtl/nbu_sram_256x64.sv
--- a/rtl/nbu_sram_256x64.sv	2026-12-24 00:22:16.287550612 +0000
+++ b/rtl/nbu_sram_256x64.sv	2026-12-24 00:22:19.123939772 +0000
@@ -53,12 +53,22 @@
 
   logic [63:0] macro_read_data;
 
+  // the macro is clocked only in the cycles it is selected
+  logic        macro_clk;
+
+  nbu_clock_gate u_macro_gate (
+    .clk     (clk),
+    .en      (select_q),
+    .test_en (scan_en),
+    .gclk    (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
     .rd_out  (macro_read_data),
     .addr_in (address_q),
     .we_in   (write_q),
     .wd_in   (write_data_q),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (select_q)
   );
 
