# F0: the accumulator on four 256-bit banks (specification, section Memory derivative F0), applied to D0's copy
--- a/rtl/nbu_grad_acc.sv
+++ b/rtl/nbu_grad_acc.sv
@@ -24,14 +24,28 @@
   input  logic                 slot_free
 );
 
+  // F0: a 256-bit word holds dgamma and dbeta of four columns, word w
+  // covering columns 4w to 4w + 3 and lying in bank w mod 4 at address w / 4.
+  // A group of two columns is half a word: group g is half g mod 2 of word
+  // g / 2. The map serves LANES = 1 and 2, where a word's two halves arrive
+  // in different cycles; at LANES = 4 both halves arrive in one cycle and the
+  // write of a word would come after the next read of its bank.
+  if (LANES != 1 && LANES != 2) begin : g_lanes_unsupported
+    $fatal(1, "nbu_grad_acc: the four-bank map of 256-bit words supports LANES = 1 and 2, not LANES = %0d", LANES);
+  end
+
   localparam int STEP_BITS = TAG_BITS - 4;
-  localparam int WORDS = (LANES == 4) ? 2 : 1;
-  localparam int GROUP_COLUMNS = 2 * WORDS;
-  localparam int DELAY = 4;
+  localparam int GROUP_COLUMNS = 2;
+  // stages after a group: its word's read reaches the read register at the
+  // end of READ_STAGE, its half meets the adders in ADD_STAGE, and its sums
+  // leave them in WRITE_STAGE
+  localparam int READ_STAGE = 2;
+  localparam int ADD_STAGE = 3;
+  localparam int WRITE_STAGE = 5;
   localparam int SLOT_BITS = (DW_SLOTS > 7) ? 4 : 3;
   localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
 
-  // word groups: LANES = 1 pairs the columns of a word first
+  // groups of two columns: LANES = 1 pairs them first
   logic                           group_valid;
   logic [10:0]                    group_word;
   logic                           group_replace;
@@ -60,27 +74,22 @@
     assign group_word = in_tag[11:1];
     assign group_pw = {in_pw, even_pw_q};
     assign group_df = {in_df, even_df_q};
-  end else if (LANES == 2) begin : g_word
+  end else begin : g_word
     assign group_valid = in_valid;
     assign group_word = in_tag[10:0];
     assign group_pw = in_pw;
     assign group_df = in_df;
-  end else begin : g_two_words
-    assign group_valid = in_valid;
-    assign group_word = {in_tag[9:0], 1'b0};
-    assign group_pw = in_pw;
-    assign group_df = in_df;
   end
 
   assign group_replace = in_tag[STEP_BITS+2];
   assign group_end = in_tag[STEP_BITS+3] & in_tag[STEP_BITS+1];
 
   // control pipeline, stage k is k cycles after the group
-  logic [DELAY+2:1]  stage_valid_q;
-  logic [10:0]       stage_word_q [DELAY+2:1];
-  logic [DELAY+2:1]  stage_replace_q;
-  logic [DELAY+2:1]  stage_end_q;
-  logic              control_clk;
+  logic [WRITE_STAGE:1] stage_valid_q;
+  logic [10:0]          stage_word_q [WRITE_STAGE:1];
+  logic [WRITE_STAGE:1] stage_replace_q;
+  logic [WRITE_STAGE:1] stage_end_q;
+  logic                 control_clk;
 
   nbu_clock_gate u_control_gate (
     .clk     (clk),
@@ -93,12 +102,12 @@
     if (!rst_n) begin
       stage_valid_q <= '0;
     end else begin
-      stage_valid_q <= {stage_valid_q[DELAY+1:1], group_valid};
+      stage_valid_q <= {stage_valid_q[WRITE_STAGE-1:1], group_valid};
     end
     stage_word_q[1] <= group_word;
     stage_replace_q[1] <= group_replace;
     stage_end_q[1] <= group_end;
-    for (int k = 2; k <= DELAY + 2; k++) begin
+    for (int k = 2; k <= WRITE_STAGE; k++) begin
       stage_word_q[k] <= stage_word_q[k-1];
       stage_replace_q[k] <= stage_replace_q[k-1];
       stage_end_q[k] <= stage_end_q[k-1];
@@ -106,10 +115,10 @@
   end
 
   // products wait in pipeline registers for the read data
-  logic [GROUP_COLUMNS*32-1:0] delay_pw_q [DELAY];
-  logic [GROUP_COLUMNS*32-1:0] delay_df_q [DELAY];
+  logic [GROUP_COLUMNS*32-1:0] delay_pw_q [ADD_STAGE];
+  logic [GROUP_COLUMNS*32-1:0] delay_df_q [ADD_STAGE];
 
-  for (genvar k = 0; k < DELAY; k++) begin : g_delay
+  for (genvar k = 0; k < ADD_STAGE; k++) begin : g_delay
     logic delay_clk;
 
     nbu_clock_gate u_delay_gate (
@@ -136,76 +145,71 @@
     assign delay_df_q[k] = df_q;
   end
 
-  // drain state
-  logic [11:0] drain_word_q;
-  logic        drain_read;
-  logic [2:0]  drain_bank;
-  logic [SLOT_BITS-1:0] credit_q;
+  // A word is read when its first half arrives, unless the row replaces it.
+  // Its low half is written into the bank's write register when the first
+  // half's sums leave the adders, and the word is written whole with the
+  // second half's sums.
+  logic        group_read;
   logic        write_valid;
-  logic [10:0] write_word;
+  logic        write_low;
+  logic [1:0]  write_bank;
+  logic [7:0]  write_address;
   logic        drain_start;
-  logic        group_read;
+  logic [127:0] write_data;
 
-  assign write_valid = stage_valid_q[DELAY+2];
-  assign write_word = stage_word_q[DELAY+2];
-  assign drain_start = write_valid & stage_end_q[DELAY+2];
-  assign group_read = group_valid & !group_replace;
-  assign drain_bank = drain_word_q[2:0];
+  assign group_read = group_valid & !group_replace & !group_word[0];
+  assign write_valid = stage_valid_q[WRITE_STAGE] & stage_word_q[WRITE_STAGE][0];
+  assign write_low = stage_valid_q[WRITE_STAGE] & !stage_word_q[WRITE_STAGE][0];
+  assign write_bank = stage_word_q[WRITE_STAGE][2:1];
+  assign write_address = stage_word_q[WRITE_STAGE][10:3];
+  assign drain_start = write_valid & stage_end_q[WRITE_STAGE];
 
-  // a drain read takes a cycle in which its bank is not written
-  logic drain_bank_written;
+  // drain state
+  logic [10:0]          drain_word_q;
+  logic                 drain_read;
+  logic [1:0]           drain_bank;
+  logic [SLOT_BITS-1:0] credit_q;
+  logic [3:1]           drain_stage_q;
 
-  always_comb begin
-    drain_bank_written = 1'b0;
-    for (int w = 0; w < WORDS; w++) begin
-      if (write_valid & ((write_word[2:0] + 3'(w)) == drain_bank)) begin
-        drain_bank_written = 1'b1;
-      end
-    end
-  end
+  assign drain_bank = drain_word_q[1:0];
 
-  assign drain_read = drain_busy & (credit_q != '0) & !drain_bank_written & !group_read;
+  // A drain read takes a cycle in which its bank is not written, with room
+  // for both halves of its word in the dw queue, and not right after another
+  // drain read, whose high half still passes the read register.
+  assign drain_read = drain_busy & (credit_q >= SLOT_BITS'(2)) & !drain_stage_q[1]
+                    & !(write_valid & (write_bank == drain_bank)) & !group_read;
 
   // banks
-  logic [127:0] bank_data [8];
-  logic [127:0] write_data [WORDS];
+  logic [3:0]   bank_valid;
+  logic [255:0] bank_data [4];
 
-  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
+  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
     logic       bank_read;
     logic       bank_write;
+    logic       bank_write_low;
     logic [7:0] bank_address;
 
-    always_comb begin
-      bank_read = drain_read & (drain_bank == 3'(bank));
-      bank_write = 1'b0;
-      bank_address = drain_word_q[10:3];
-      for (int w = 0; w < WORDS; w++) begin
-        if (group_read & ((group_word[2:0] + 3'(w)) == 3'(bank))) begin
-          bank_read = 1'b1;
-          bank_address = group_word[10:3];
-        end
-        if (write_valid & ((write_word[2:0] + 3'(w)) == 3'(bank))) begin
-          bank_write = 1'b1;
-          bank_address = write_word[10:3];
-        end
-      end
-    end
+    assign bank_read = (group_read & (group_word[2:1] == 2'(bank))) | (drain_read & (drain_bank == 2'(bank)));
+    assign bank_write = write_valid & (write_bank == 2'(bank));
+    assign bank_write_low = write_low & (write_bank == 2'(bank));
+    assign bank_address = bank_write ? write_address : group_read ? group_word[10:3] : drain_word_q[9:2];
 
-    nbu_sram_256x128 u_bank (
+    nbu_sram_256x256 u_bank (
       .clk        (clk),
       .scan_en    (scan_en),
       .read       (bank_read),
       .write      (bank_write),
+      .write_low  (bank_write_low),
       .address    (bank_address),
-      .write_data (write_data[(WORDS == 2) ? (bank & 1) : 0]),
+      .write_data (write_data),
+      .read_valid (bank_valid[bank]),
       .read_data  (bank_data[bank])
     );
   end
 
   // drain reads in flight
-  logic [3:1] drain_stage_q;
-  logic [2:0] drain_bank_q [3:1];
   logic       drain_last_q [3:1];
+  logic       drain_pipe_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -215,8 +219,6 @@
     end
   end
 
-  logic drain_pipe_clk;
-
   nbu_clock_gate u_drain_pipe_gate (
     .clk     (clk),
     .en      (drain_read | (|drain_stage_q)),
@@ -225,88 +227,108 @@
   );
 
   always_ff @(posedge drain_pipe_clk) begin
-    drain_bank_q[1] <= drain_bank;
-    drain_last_q[1] <= drain_word_q[10:0] == 11'd2047;
+    drain_last_q[1] <= drain_word_q == 11'd1023;
     for (int k = 2; k <= 3; k++) begin
-      drain_bank_q[k] <= drain_bank_q[k-1];
       drain_last_q[k] <= drain_last_q[k-1];
     end
   end
 
-  // read multiplexer, shared by the read-modify-write and the drain, which
-  // never read in the same cycle
-  logic [127:0] read_word_q [WORDS];
-  logic         read_drain_q;
-  logic         read_last_q;
-  logic         read_clk;
-  logic         read_arrives;
+  // Read register, shared by the read-modify-write and the drain, which
+  // never read within a cycle of each other. Only the bank that read in the
+  // cycle before drives its data, so the four are ORed. The low half goes to
+  // the operand register and the high half waits, until the second half of
+  // the word reaches the adders or, for the drain, for one cycle.
+  logic [255:0] read_any_data;
+  logic         read_lands;
+  logic         high_next;
+  logic [127:0] operand_q;
+  logic [127:0] waiting_q;
+  logic         operand_clk;
+  logic         waiting_clk;
+
+  always_comb begin
+    read_any_data = '0;
+    for (int bank = 0; bank < 4; bank++) begin
+      read_any_data = read_any_data | bank_data[bank];
+    end
+  end
+
+  assign read_lands = |bank_valid;
+  assign high_next = (stage_valid_q[READ_STAGE] & !stage_replace_q[READ_STAGE] & stage_word_q[READ_STAGE][0])
+                   | drain_stage_q[3];
 
-  assign read_arrives = (stage_valid_q[DELAY-1] & !stage_replace_q[DELAY-1]) | drain_stage_q[3];
+  nbu_clock_gate u_operand_gate (
+    .clk     (clk),
+    .en      (read_lands | high_next),
+    .test_en (scan_en),
+    .gclk    (operand_clk)
+  );
+
+  always_ff @(posedge operand_clk) begin
+    operand_q <= read_lands ? read_any_data[127:0] : waiting_q;
+  end
 
-  nbu_clock_gate u_read_gate (
+  nbu_clock_gate u_waiting_gate (
     .clk     (clk),
-    .en      (read_arrives),
+    .en      (read_lands),
     .test_en (scan_en),
-    .gclk    (read_clk)
+    .gclk    (waiting_clk)
   );
 
-  always_ff @(posedge read_clk) begin
-    for (int w = 0; w < WORDS; w++) begin
-      if (drain_stage_q[3]) begin
-        read_word_q[w] <= bank_data[drain_bank_q[3]];
-      end else begin
-        read_word_q[w] <= bank_data[stage_word_q[DELAY-1][2:0] + 3'(w)];
-      end
-    end
-    read_last_q <= drain_last_q[3];
+  always_ff @(posedge waiting_clk) begin
+    waiting_q <= read_any_data[255:128];
   end
 
+  // the drained word leaves half by half, two columns a cycle
+  logic read_drain_q;
+  logic read_last_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_drain_q <= 1'b0;
+      read_last_q <= 1'b0;
     end else begin
-      read_drain_q <= drain_stage_q[3];
+      read_drain_q <= drain_stage_q[2] | drain_stage_q[3];
+      read_last_q <= drain_stage_q[3] & drain_last_q[3];
     end
   end
 
   assign word_valid = read_drain_q;
-  assign word = read_word_q[0];
+  assign word = operand_q;
   assign word_last = read_last_q;
 
   // dgamma and dbeta adders; a replace adds to -0, which returns every value
   // that a lane can produce unchanged. They are clocked only while a group
   // enters one of their two stages.
-  logic [127:0] operand [WORDS];
+  logic [127:0] operand;
   logic         add_clk;
 
   nbu_clock_gate u_add_gate (
     .clk     (clk),
-    .en      (stage_valid_q[DELAY] | stage_valid_q[DELAY+1]),
+    .en      (stage_valid_q[ADD_STAGE] | stage_valid_q[ADD_STAGE+1]),
     .test_en (scan_en),
     .gclk    (add_clk)
   );
 
-  for (genvar w = 0; w < WORDS; w++) begin : g_word_add
-    assign operand[w] = stage_replace_q[DELAY] ? {4{NEGATIVE_ZERO}} : read_word_q[w];
+  assign operand = stage_replace_q[ADD_STAGE] ? {4{NEGATIVE_ZERO}} : operand_q;
 
-    for (genvar half = 0; half < 2; half++) begin : g_column
-      nbu_fp32_add u_dgamma_add (
-        .clk (add_clk),
-        .a   (operand[w][64*half +: 32]),
-        .b   (delay_pw_q[DELAY-1][32*(2*w+half) +: 32]),
-        .y   (write_data[w][64*half +: 32])
-      );
-
-      nbu_fp32_add u_dbeta_add (
-        .clk (add_clk),
-        .a   (operand[w][64*half+32 +: 32]),
-        .b   (delay_df_q[DELAY-1][32*(2*w+half) +: 32]),
-        .y   (write_data[w][64*half+32 +: 32])
-      );
-    end
+  for (genvar column = 0; column < 2; column++) begin : g_column
+    nbu_fp32_add u_dgamma_add (
+      .clk (add_clk),
+      .a   (operand[64*column +: 32]),
+      .b   (delay_pw_q[ADD_STAGE-1][32*column +: 32]),
+      .y   (write_data[64*column +: 32])
+    );
+
+    nbu_fp32_add u_dbeta_add (
+      .clk (add_clk),
+      .a   (operand[64*column+32 +: 32]),
+      .b   (delay_df_q[ADD_STAGE-1][32*column +: 32]),
+      .y   (write_data[64*column+32 +: 32])
+    );
   end
 
-  // drain pointer and dw credit
+  // drain pointer and dw credit, a slot for each half of a word
   logic drain_clk;
 
   nbu_clock_gate u_drain_gate (
@@ -326,15 +348,25 @@
         drain_busy <= 1'b1;
         drain_word_q <= '0;
       end else if (drain_read) begin
-        drain_word_q <= drain_word_q + 12'd1;
-        if (drain_word_q == 12'd2047) begin
+        drain_word_q <= drain_word_q + 11'd1;
+        if (drain_word_q == 11'd1023) begin
           drain_busy <= 1'b0;
         end
       end
-      credit_q <= credit_q - SLOT_BITS'(drain_read) + SLOT_BITS'(slot_free);
+      credit_q <= credit_q - (drain_read ? SLOT_BITS'(2) : '0) + SLOT_BITS'(slot_free);
     end
   end
 
-  assign drain_count = drain_word_q;
+  // the sequencer counts 128-bit words of two columns, two to a word here
+  assign drain_count = {drain_word_q, 1'b0};
+
+  // the read register never takes a drain read and a group's word within a
+  // cycle of each other: the drain ends before a tile's second row reads
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(drain_busy && group_read))
+        else $error("nbu_grad_acc: a word is read for an update while the drain runs");
+    end
+  end
 
 endmodule
--- a/rtl/nbu_sram_256x128.sv
+++ /dev/null
@@ -1,95 +0,0 @@
-module nbu_sram_256x128 (
-  input  logic         clk,
-  input  logic         scan_en,
-  input  logic         read,
-  input  logic         write,
-  input  logic [7:0]   address,
-  input  logic [127:0] write_data,
-  output logic [127:0] read_data
-);
-
-  // single port: a bank is either read or written in a cycle
-  always_ff @(posedge clk) begin
-    assert (!(read === 1'b1 && write === 1'b1))
-      else $error("nbu_sram_256x128: read and write requested in one cycle");
-  end
-
-  // macro input registers
-  logic         select_q;
-  logic         write_q;
-  logic [7:0]   address_q;
-  logic [127:0] write_data_q;
-  logic         request_clk;
-
-  always_ff @(posedge clk) begin
-    select_q <= read | write;
-    write_q <= write;
-  end
-
-  nbu_clock_gate u_request_gate (
-    .clk     (clk),
-    .en      (read | write),
-    .test_en (scan_en),
-    .gclk    (request_clk)
-  );
-
-  always_ff @(posedge request_clk) begin
-    address_q <= address;
-  end
-
-  // write data only moves on a write
-  logic         write_clk;
-
-  nbu_clock_gate u_write_gate (
-    .clk     (clk),
-    .en      (write),
-    .test_en (scan_en),
-    .gclk    (write_clk)
-  );
-
-  always_ff @(posedge write_clk) begin
-    write_data_q <= write_data;
-  end
-
-  logic [127:0] macro_read_data;
-
-  // the macro is clocked only in the cycles it is selected
-  logic         macro_clk;
-
-  nbu_clock_gate u_macro_gate (
-    .clk     (clk),
-    .en      (select_q),
-    .test_en (scan_en),
-    .gclk    (macro_clk)
-  );
-
-  fakeram_256x128 u_macro (
-    .rd_out  (macro_read_data),
-    .addr_in (address_q),
-    .we_in   (write_q),
-    .wd_in   (write_data_q),
-    .clk     (macro_clk),
-    .ce_in   (select_q)
-  );
-
-  // read data register, loaded only after a read so that the unknown
-  // output of a deselected macro never reaches the logic
-  logic         read_late_q;
-  logic         read_data_clk;
-
-  always_ff @(posedge clk) begin
-    read_late_q <= select_q & ~write_q;
-  end
-
-  nbu_clock_gate u_read_gate (
-    .clk     (clk),
-    .en      (read_late_q),
-    .test_en (scan_en),
-    .gclk    (read_data_clk)
-  );
-
-  always_ff @(posedge read_data_clk) begin
-    read_data <= macro_read_data;
-  end
-
-endmodule
--- /dev/null
+++ b/rtl/nbu_sram_256x256.sv
@@ -0,0 +1,105 @@
+module nbu_sram_256x256 (
+  input  logic         clk,
+  input  logic         scan_en,
+  input  logic         read,
+  input  logic         write,
+  input  logic         write_low,
+  input  logic [7:0]   address,
+  input  logic [127:0] write_data,
+  output logic         read_valid,
+  output logic [255:0] read_data
+);
+
+  // single port: a bank is either read or written in a cycle
+  always_ff @(posedge clk) begin
+    assert (!(read === 1'b1 && write === 1'b1))
+      else $error("nbu_sram_256x256: read and write requested in one cycle");
+  end
+
+  // macro input registers
+  logic         select_q;
+  logic         write_q;
+  logic [7:0]   address_q;
+  logic [127:0] write_low_q;
+  logic [127:0] write_high_q;
+  logic         request_clk;
+
+  always_ff @(posedge clk) begin
+    select_q <= read | write;
+    write_q <= write;
+  end
+
+  nbu_clock_gate u_request_gate (
+    .clk     (clk),
+    .en      (read | write),
+    .test_en (scan_en),
+    .gclk    (request_clk)
+  );
+
+  always_ff @(posedge request_clk) begin
+    address_q <= address;
+  end
+
+  // the word is written whole, as the macro has no write mask; its two
+  // halves are loaded in turn, the low half a cycle or more before the write
+  // and the high half with it
+  logic         write_low_clk;
+  logic         write_clk;
+
+  nbu_clock_gate u_write_low_gate (
+    .clk     (clk),
+    .en      (write_low),
+    .test_en (scan_en),
+    .gclk    (write_low_clk)
+  );
+
+  always_ff @(posedge write_low_clk) begin
+    write_low_q <= write_data;
+  end
+
+  nbu_clock_gate u_write_gate (
+    .clk     (clk),
+    .en      (write),
+    .test_en (scan_en),
+    .gclk    (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
+    write_high_q <= write_data;
+  end
+
+  logic [255:0] macro_read_data;
+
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
+  fakeram7_256x256 u_macro (
+    .rd_out  (macro_read_data),
+    .addr_in (address_q),
+    .we_in   (write_q),
+    .wd_in   ({write_high_q, write_low_q}),
+    .clk     (macro_clk),
+    .ce_in   (select_q)
+  );
+
+  // The read data leave unregistered, and only in the cycle after a read,
+  // so that the unknown output of a deselected macro never reaches the
+  // logic. The accumulator's one read register takes them from the four
+  // banks, which saves a register stage of the read-modify-write.
+  logic         read_late_q;
+
+  always_ff @(posedge clk) begin
+    read_late_q <= select_q & ~write_q;
+  end
+
+  assign read_valid = read_late_q;
+  assign read_data = macro_read_data & {256{read_late_q}};
+
+endmodule
