// Binds of every level whose accumulator has eight nbu_sram_256x128 banks;
// F0, with four nbu_sram_256x256, has sram_access_bind_f0.sv

bind nbu sram_access_report u_sram_access_report (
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

bind nbu_sram_256x128 sram_access_bank u_sram_access_bank (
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
// the gamma store, two columns of the accumulators, one history entry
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

bind nbu_grad_acc sram_access_unit #(
  .BANKS     (8),
  .SCOPE     ("g_bank"),
  .FIXED_MAP (1'b1)
) u_sram_access_unit (
  .clk           (clk),
  .read_request  (group_read | drain_read),
  .read_word     (group_read ? {1'b0, group_word} : {1'b0, drain_word_q[10:0]}),
  .read_words    (group_read ? 2'(WORDS) : 2'd1),
  .write_request (write_valid),
  .write_word    ({1'b0, write_word}),
  .write_words   (2'(WORDS))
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
