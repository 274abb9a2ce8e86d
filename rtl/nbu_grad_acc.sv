module nbu_grad_acc #(
  parameter int LANES = 2,
  parameter int TAG_BITS = 15,
  parameter int DW_SLOTS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // pass-one products from the lanes
  input  logic                 in_valid,
  input  logic [TAG_BITS-1:0]  in_tag,
  input  logic [LANES*32-1:0]  in_pw,
  input  logic [LANES*32-1:0]  in_df,

  // drain state for the sequencer
  output logic                 drain_busy,
  output logic [11:0]          drain_count,

  // drained words to the dw output
  output logic                 word_valid,
  output logic [127:0]         word,
  output logic                 word_last,
  input  logic                 slot_free
);

  localparam int STEP_BITS = TAG_BITS - 4;
  localparam int WORDS = (LANES == 4) ? 2 : 1;
  localparam int GROUP_COLUMNS = 2 * WORDS;
  localparam int DELAY = 4;
  localparam int SLOT_BITS = (DW_SLOTS > 7) ? 4 : 3;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // word groups: LANES = 1 pairs the columns of a word first
  logic                           group_valid;
  logic [10:0]                    group_word;
  logic                           group_replace;
  logic                           group_end;
  logic [GROUP_COLUMNS*32-1:0]    group_pw;
  logic [GROUP_COLUMNS*32-1:0]    group_df;

  if (LANES == 1) begin : g_pair
    logic [31:0] even_pw_q;
    logic [31:0] even_df_q;
    logic        even_clk;

    nbu_clock_gate u_even_gate (
      .clk     (clk),
      .en      (in_valid & !in_tag[0]),
      .test_en (scan_en),
      .gclk    (even_clk)
    );

    always_ff @(posedge even_clk) begin
      even_pw_q <= in_pw;
      even_df_q <= in_df;
    end

    assign group_valid = in_valid & in_tag[0];
    assign group_word = in_tag[11:1];
    assign group_pw = {in_pw, even_pw_q};
    assign group_df = {in_df, even_df_q};
  end else if (LANES == 2) begin : g_word
    assign group_valid = in_valid;
    assign group_word = in_tag[10:0];
    assign group_pw = in_pw;
    assign group_df = in_df;
  end else begin : g_two_words
    assign group_valid = in_valid;
    assign group_word = {in_tag[9:0], 1'b0};
    assign group_pw = in_pw;
    assign group_df = in_df;
  end

  assign group_replace = in_tag[STEP_BITS+2];
  assign group_end = in_tag[STEP_BITS+3] & in_tag[STEP_BITS+1];

  // control pipeline, stage k is k cycles after the group
  logic [DELAY+2:1]  stage_valid_q;
  logic [10:0]       stage_word_q [DELAY+2:1];
  logic [DELAY+2:1]  stage_replace_q;
  logic [DELAY+2:1]  stage_end_q;
  logic              control_clk;

  nbu_clock_gate u_control_gate (
    .clk     (clk),
    .en      (group_valid | (|stage_valid_q) | ~rst_n),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[DELAY+1:1], group_valid};
    end
    stage_word_q[1] <= group_word;
    stage_replace_q[1] <= group_replace;
    stage_end_q[1] <= group_end;
    for (int k = 2; k <= DELAY + 2; k++) begin
      stage_word_q[k] <= stage_word_q[k-1];
      stage_replace_q[k] <= stage_replace_q[k-1];
      stage_end_q[k] <= stage_end_q[k-1];
    end
  end

  // products wait in pipeline registers for the read data
  logic [GROUP_COLUMNS*32-1:0] delay_pw_q [DELAY];
  logic [GROUP_COLUMNS*32-1:0] delay_df_q [DELAY];

  for (genvar k = 0; k < DELAY; k++) begin : g_delay
    logic delay_clk;

    nbu_clock_gate u_delay_gate (
      .clk     (clk),
      .en      ((k == 0) ? group_valid : stage_valid_q[k]),
      .test_en (scan_en),
      .gclk    (delay_clk)
    );

    logic [GROUP_COLUMNS*32-1:0] pw_q;
    logic [GROUP_COLUMNS*32-1:0] df_q;

    always_ff @(posedge delay_clk) begin
      if (k == 0) begin
        pw_q <= group_pw;
        df_q <= group_df;
      end else begin
        pw_q <= delay_pw_q[k-1];
        df_q <= delay_df_q[k-1];
      end
    end

    assign delay_pw_q[k] = pw_q;
    assign delay_df_q[k] = df_q;
  end

  // drain state
  logic [11:0] drain_word_q;
  logic        drain_read;
  logic [2:0]  drain_bank;
  logic [SLOT_BITS-1:0] credit_q;
  logic        write_valid;
  logic [10:0] write_word;
  logic        drain_start;
  logic        group_read;

  assign write_valid = stage_valid_q[DELAY+2];
  assign write_word = stage_word_q[DELAY+2];
  assign drain_start = write_valid & stage_end_q[DELAY+2];
  assign group_read = group_valid & !group_replace;
  assign drain_bank = drain_word_q[2:0];

  // a drain read takes a cycle in which its bank is not written
  logic drain_bank_written;

  always_comb begin
    drain_bank_written = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      if (write_valid & ((write_word[2:0] + 3'(w)) == drain_bank)) begin
        drain_bank_written = 1'b1;
      end
    end
  end

  assign drain_read = drain_busy & (credit_q != '0) & !drain_bank_written & !group_read;

  // banks
  logic [127:0] bank_data [8];
  logic [127:0] write_data [WORDS];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       bank_read;
    logic       bank_write;
    logic [7:0] bank_address;

    always_comb begin
      bank_read = drain_read & (drain_bank == 3'(bank));
      bank_write = 1'b0;
      bank_address = drain_word_q[10:3];
      for (int w = 0; w < WORDS; w++) begin
        if (group_read & ((group_word[2:0] + 3'(w)) == 3'(bank))) begin
          bank_read = 1'b1;
          bank_address = group_word[10:3];
        end
        if (write_valid & ((write_word[2:0] + 3'(w)) == 3'(bank))) begin
          bank_write = 1'b1;
          bank_address = write_word[10:3];
        end
      end
    end

    nbu_sram_256x128 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .read       (bank_read),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (write_data[(WORDS == 2) ? (bank & 1) : 0]),
      .read_data  (bank_data[bank])
    );
  end

  // drain reads in flight
  logic [3:1] drain_stage_q;
  logic [2:0] drain_bank_q [3:1];
  logic       drain_last_q [3:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_stage_q <= '0;
    end else begin
      drain_stage_q <= {drain_stage_q[2:1], drain_read};
    end
  end

  logic drain_pipe_clk;

  nbu_clock_gate u_drain_pipe_gate (
    .clk     (clk),
    .en      (drain_read | (|drain_stage_q)),
    .test_en (scan_en),
    .gclk    (drain_pipe_clk)
  );

  always_ff @(posedge drain_pipe_clk) begin
    drain_bank_q[1] <= drain_bank;
    drain_last_q[1] <= drain_word_q[10:0] == 11'd2047;
    for (int k = 2; k <= 3; k++) begin
      drain_bank_q[k] <= drain_bank_q[k-1];
      drain_last_q[k] <= drain_last_q[k-1];
    end
  end

  // read multiplexer, shared by the read-modify-write and the drain, which
  // never read in the same cycle
  logic [127:0] read_word_q [WORDS];
  logic         read_drain_q;
  logic         read_last_q;
  logic         read_clk;
  logic         read_arrives;

  assign read_arrives = (stage_valid_q[DELAY-1] & !stage_replace_q[DELAY-1]) | drain_stage_q[3];

  nbu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_arrives),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (drain_stage_q[3]) begin
        read_word_q[w] <= bank_data[drain_bank_q[3]];
      end else begin
        read_word_q[w] <= bank_data[stage_word_q[DELAY-1][2:0] + 3'(w)];
      end
    end
    read_last_q <= drain_last_q[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_drain_q <= 1'b0;
    end else begin
      read_drain_q <= drain_stage_q[3];
    end
  end

  assign word_valid = read_drain_q;
  assign word = read_word_q[0];
  assign word_last = read_last_q;

  // dgamma and dbeta adders; a replace adds to -0, which returns every value
  // that a lane can produce unchanged
  logic [127:0] operand [WORDS];

  for (genvar w = 0; w < WORDS; w++) begin : g_word_add
    assign operand[w] = stage_replace_q[DELAY] ? {4{NEGATIVE_ZERO}} : read_word_q[w];

    for (genvar half = 0; half < 2; half++) begin : g_column
      nbu_fp32_add u_dgamma_add (
        .clk (clk),
        .a   (operand[w][64*half +: 32]),
        .b   (delay_pw_q[DELAY-1][32*(2*w+half) +: 32]),
        .y   (write_data[w][64*half +: 32])
      );

      nbu_fp32_add u_dbeta_add (
        .clk (clk),
        .a   (operand[w][64*half+32 +: 32]),
        .b   (delay_df_q[DELAY-1][32*(2*w+half) +: 32]),
        .y   (write_data[w][64*half+32 +: 32])
      );
    end
  end

  // drain pointer and dw credit
  logic drain_clk;

  nbu_clock_gate u_drain_gate (
    .clk     (clk),
    .en      (drain_start | drain_read | slot_free | ~rst_n),
    .test_en (scan_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_word_q <= '0;
      credit_q <= SLOT_BITS'(DW_SLOTS);
    end else begin
      if (drain_start) begin
        drain_busy <= 1'b1;
        drain_word_q <= '0;
      end else if (drain_read) begin
        drain_word_q <= drain_word_q + 12'd1;
        if (drain_word_q == 12'd2047) begin
          drain_busy <= 1'b0;
        end
      end
      credit_q <= credit_q - SLOT_BITS'(drain_read) + SLOT_BITS'(slot_free);
    end
  end

  assign drain_count = drain_word_q;

endmodule
