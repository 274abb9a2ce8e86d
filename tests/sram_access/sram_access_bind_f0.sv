// Binds of F0, whose accumulator keeps 256-bit words of four columns in four
// nbu_sram_256x256 banks, word w in bank w mod 4 at address w / 4. Every
// other memory and unit is bound as in sram_access_bind.sv.

bind nbu sram_access_report #(
  .ACCUMULATOR_BANKS (4)
) u_sram_access_report (
  .clk        (clk),
  .core_rst_n (core_rst_n)
);

bind nbu_sram_256x64 sram_access_bank u_sram_access_bank (
  .clk             (clk),
  .read            (read),
  .write           (write),
  .chip_enable     (u_macro.ce_in),
  .write_enable    (u_macro.we_in),
  .read_late       (read_late_q),
  .read_clock      (read_data_clk),
  .write_low       (1'b0),
  .read_data_clear (1'b1)
);

// no read data register: the read data leave ANDed with the read-late flag,
// and the accumulator's one read register takes them (sram_access_read_register)
bind nbu_sram_256x256 sram_access_bank #(
  .LOW_HALF (1'b1)
) u_sram_access_bank (
  .clk             (clk),
  .read            (read),
  .write           (write),
  .chip_enable     (u_macro.ce_in),
  .write_enable    (u_macro.we_in),
  .read_late       (read_late_q),
  .read_clock      (1'b0),
  .write_low       (write_low),
  .read_data_clear (read_data == '0)
);

bind nbu_sram_256x32 sram_access_bank u_sram_access_bank (
  .clk             (clk),
  .read            (read),
  .write           (write),
  .chip_enable     (u_macro.ce_in),
  .write_enable    (u_macro.we_in),
  .read_late       (read_late_q),
  .read_clock      (read_data_clk),
  .write_low       (1'b0),
  .read_data_clear (1'b1)
);

// requests of each unit in words: a beat of the row buffer, four gammas of
// the gamma store, four columns of the accumulator, one history entry
bind nbu_row_buf sram_access_unit #(
  .BANKS (4),
  .SCOPE ("g_bank")
) u_sram_access_unit (
  .clk           (clk),
  .read_request  (read),
  .read_word     ({2'b00, word}),
  .read_words    (2'd1),
  .write_request (write),
  .write_word    ({2'b00, word}),
  .write_words   (2'd1)
);

bind nbu_gamma_buf sram_access_unit #(
  .BANKS (4),
  .SCOPE ("g_bank")
) u_sram_access_unit (
  .clk           (clk),
  .read_request  (read),
  .read_word     ({2'b00, read_word}),
  .read_words    (2'd1),
  .write_request (write_grant),
  .write_word    ({2'b00, write_word}),
  .write_words   (2'd1)
);

// a pass-one read is the first half's read of its word (group g is half
// g mod 2 of word g / 2), a drain read one word; the write is the whole word
bind nbu_grad_acc sram_access_unit #(
  .BANKS     (4),
  .SCOPE     ("g_bank"),
  .FIXED_MAP (1'b1)
) u_sram_access_unit (
  .clk           (clk),
  .read_request  (group_read | drain_read),
  .read_word     (group_read ? {2'b00, group_word[10:1]} : {2'b00, drain_word_q[9:0]}),
  .read_words    (2'd1),
  .write_request (write_valid),
  .write_word    ({2'b00, write_address, write_bank}),
  .write_words   (2'd1)
);

// the accumulator's read register takes the ORed read data of the four banks
bind nbu_grad_acc sram_access_read_register #(
  .BANKS (4),
  .SCOPE ("g_bank")
) u_sram_access_read_register (
  .clk        (clk),
  .read_late  (bank_valid),
  .load_clock (waiting_clk)
);

// entry e of context c is word 16c + e; a read takes a pair of entries and
// the sweep after reset writes one pair a cycle
bind nbu_scale sram_access_unit #(
  .BANKS (2),
  .SCOPE ("g_history")
) u_sram_access_unit (
  .clk           (clk),
  .read_request  (history_read),
  .read_word     ({3'b000, update_context_q, read_step_q, 1'b0}),
  .read_words    (2'd2),
  .write_request (|history_write),
  .write_word    ((history_write == 2'b11) ? {3'b000, history_address, 1'b0} : {3'b000, update_context_q, entry}),
  .write_words   ((history_write == 2'b11) ? 2'd2 : 2'd1)
);
