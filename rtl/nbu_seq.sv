module nbu_seq #(
  parameter int LANES = 2,
  parameter int TAG_BITS = 15,
  parameter int ACC_GAP = 6,
  parameter int P2_DELAY = 7,
  parameter int LANE_HOLD = 5,
  parameter int DX_SLOTS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // row ingress
  input  logic                 data_valid,
  input  logic [63:0]          data_beat,
  output logic                 data_take,
  input  logic                 pending_valid,
  input  logic                 pending_last,
  output logic                 row_start,

  // tile events for the scaling unit
  output logic                 tile_start,
  output logic                 scale_take,

  // gamma load window
  output logic                 gamma_guard,
  output logic [10:0]          gamma_read_count,

  // row buffer
  output logic                 row_write,
  output logic                 row_read,
  output logic [9:0]           row_word,
  output logic [63:0]          row_write_data,
  input  logic [63:0]          row_read_data,

  // gamma store
  output logic                 gamma_read,
  output logic [9:0]           gamma_word,
  input  logic [63:0]          gamma_read_data,

  // lane steps
  output logic                 step_valid,
  output logic                 step_pass,
  output logic [TAG_BITS-1:0]  step_tag,
  output logic [LANES*8-1:0]   step_x,
  output logic [LANES*8-1:0]   step_dy,
  output logic [LANES*16-1:0]  step_gamma,

  // flow control
  input  logic                 dx_beat_sent,
  input  logic                 drain_busy,
  input  logic [11:0]          drain_count
);

  localparam int STEPS_PER_BEAT = 4 / LANES;
  localparam int STEP_BITS = TAG_BITS - 4;
  localparam int GROUP_BITS = (LANES == 1) ? 2 : 1;
  localparam int PF_SLOTS = (LANES == 4) ? 8 : 4;
  localparam int PF_BITS = (LANES == 4) ? 3 : 2;
  localparam int DX_BITS = (DX_SLOTS > 16) ? 6 : 5;
  localparam int TURN_LOAD = STEPS_PER_BEAT + P2_DELAY - 2;
  localparam int HOLD_LOAD = STEPS_PER_BEAT + LANE_HOLD - 2;

  typedef enum logic [1:0] {
    IDLE,
    PASS_ONE,
    TURN,
    PASS_TWO
  } state_t;

  // row state
  state_t      state_q;
  state_t      state_d;
  logic [9:0]  beat_q;
  logic [9:0]  beat_d;
  logic        tile_first_q;
  logic        tile_first_d;
  logic        tile_last_q;
  logic        tile_last_d;
  logic        new_tile_q;
  logic        new_tile_d;
  logic [5:0]  turn_q;
  logic [5:0]  turn_d;
  logic [1:0]  pace_q;
  logic [1:0]  pace_d;
  logic [5:0]  hold_q;
  logic [5:0]  hold_d;
  logic        last_beat;
  logic        p2_issue;
  logic        pf_issue;
  logic        beat_in_valid;
  logic        beat_in_pass;
  logic        row_state_en;
  logic        row_state_clk;

  assign last_beat = beat_q == 10'd1023;

  // prefetch queue of gamma words for pass one
  logic [63:0]          pf_slot_q [PF_SLOTS];
  logic [PF_BITS-1:0]   pf_write_q;
  logic [PF_BITS-1:0]   pf_first_q;
  logic [PF_BITS:0]     pf_count_q;
  logic [PF_BITS:0]     pf_reserved_q;
  logic [10:0]          pf_words_q;
  logic                 pf_head_valid;
  logic [63:0]          pf_head;
  logic                 pf_active;
  logic                 pf_push;

  assign pf_head_valid = pf_count_q != '0;
  assign pf_head = pf_slot_q[pf_first_q];
  assign pf_active = (state_q == PASS_ONE) | pending_valid;

  // split stage
  logic [GROUP_BITS-1:0] split_left_q;
  logic                  split_free;

  assign split_free = split_left_q == '0;

  // accumulator bank stall at LANES = 4: a step waits when the step four
  // before it, whose banks it shares, was issued exactly ACC_GAP cycles ago
  logic bank_stall;

  if (LANES == 4) begin : g_bank_stall
    logic [ACC_GAP-1:0] pop_history_q;
    logic [2:0]         recent;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pop_history_q <= '0;
      end else begin
        pop_history_q <= {pop_history_q[ACC_GAP-2:0], data_take};
      end
    end

    always_comb begin
      recent = '0;
      for (int i = 0; i < ACC_GAP - 1; i++) begin
        recent = recent + {2'd0, pop_history_q[i]};
      end
    end

    assign bank_stall = !tile_first_q & pop_history_q[ACC_GAP-1] & (recent == 3'd3);
  end else begin : g_no_bank_stall
    assign bank_stall = 1'b0;
  end

  // Drain interlock on the first row of a tile: beat b waits until words 2b
  // and 2b + 1 are drained. The compare is registered for the beat that is
  // next in the following cycle, on the drain count of this cycle, which is
  // at most one word behind.
  logic [11:0] drain_needed;
  logic        drain_ok_q;
  logic        drain_ok;
  logic        drain_ok_same;
  logic        drain_ok_next;

  assign drain_needed = {1'b0, beat_q, 1'b0} + 12'd2;
  assign drain_ok_same = drain_count >= drain_needed;
  assign drain_ok_next = drain_count >= drain_needed + 12'd2;
  assign drain_ok = !tile_first_q | !drain_busy | drain_ok_q;

  // dx credit
  logic [DX_BITS-1:0] dx_credit_q;

  // pass-one pop and pass-two issue
  assign data_take = (state_q == PASS_ONE) & data_valid & pf_head_valid & split_free & drain_ok
                   & !bank_stall;
  assign p2_issue = (state_q == PASS_TWO) & (pace_q == 2'd0) & (dx_credit_q != '0);

  always_ff @(posedge clk) begin
    drain_ok_q <= data_take ? drain_ok_next : drain_ok_same;
  end

  // read requests and returns
  logic       p2_read_q;
  logic       pf_read_q;
  logic [9:0] read_word_q;
  logic [2:0] p2_return_q;
  logic [2:0] pf_return_q;
  logic [9:0] p2_return_beat_q;
  logic       p2_outstanding;

  assign p2_outstanding = p2_read_q | (|p2_return_q);
  assign row_start = (state_q == IDLE) & pending_valid & (hold_q == '0) & !p2_outstanding
                   & split_free;
  assign tile_start = data_take & tile_first_q & (beat_q == 10'd0);
  assign scale_take = p2_issue & tile_first_q & (beat_q == 10'd0);

  always_comb begin
    state_d = state_q;
    beat_d = beat_q;
    tile_first_d = tile_first_q;
    tile_last_d = tile_last_q;
    new_tile_d = new_tile_q;
    turn_d = turn_q;
    pace_d = pace_q;
    hold_d = hold_q;

    if (hold_q != '0) begin
      hold_d = hold_q - 6'd1;
    end
    if (beat_in_valid & beat_in_pass) begin
      hold_d = 6'(HOLD_LOAD);
    end
    if (pace_q != 2'd0) begin
      pace_d = pace_q - 2'd1;
    end

    case (state_q)
      IDLE: begin
        if (row_start) begin
          state_d = PASS_ONE;
          beat_d = '0;
          tile_first_d = new_tile_q;
          tile_last_d = pending_last;
          new_tile_d = pending_last;
        end
      end
      PASS_ONE: begin
        if (data_take) begin
          beat_d = beat_q + 10'd1;
          if (last_beat) begin
            state_d = TURN;
            turn_d = 6'(TURN_LOAD);
          end
        end
      end
      TURN: begin
        if (turn_q == '0) begin
          state_d = PASS_TWO;
          pace_d = '0;
        end else begin
          turn_d = turn_q - 6'd1;
        end
      end
      PASS_TWO: begin
        if (p2_issue) begin
          beat_d = beat_q + 10'd1;
          pace_d = 2'(STEPS_PER_BEAT - 1);
          if (last_beat) begin
            state_d = IDLE;
          end
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  assign row_state_en = (state_q != IDLE) | row_start | (hold_q != '0) | beat_in_valid
                      | (pace_q != 2'd0) | ~rst_n;

  nbu_clock_gate u_row_state_gate (
    .clk     (clk),
    .en      (row_state_en),
    .test_en (scan_en),
    .gclk    (row_state_clk)
  );

  always_ff @(posedge row_state_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      beat_q <= '0;
      tile_first_q <= 1'b0;
      tile_last_q <= 1'b0;
      new_tile_q <= 1'b1;
      turn_q <= '0;
      pace_q <= '0;
      hold_q <= '0;
    end else begin
      state_q <= state_d;
      beat_q <= beat_d;
      tile_first_q <= tile_first_d;
      tile_last_q <= tile_last_d;
      new_tile_q <= new_tile_d;
      turn_q <= turn_d;
      pace_q <= pace_d;
      hold_q <= hold_d;
    end
  end

  // gamma load window: pass two of the active row still has words to read
  assign gamma_guard = (state_q == TURN) | (state_q == PASS_TWO);
  assign gamma_read_count = (state_q == PASS_TWO) ? {1'b0, beat_q} : 11'd0;

  // memory read requests, registered so that the stores see flops
  logic       read_clk;

  assign pf_issue = pf_active & (pf_words_q != 11'd1024) & (pf_reserved_q != (PF_BITS+1)'(PF_SLOTS))
                  & !p2_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_read_q <= 1'b0;
      pf_read_q <= 1'b0;
    end else begin
      p2_read_q <= p2_issue;
      pf_read_q <= pf_issue;
    end
  end

  nbu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (p2_issue | pf_issue),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word_q <= p2_issue ? beat_q : pf_words_q[9:0];
  end

  assign row_write = data_take;
  assign row_read = p2_read_q;
  assign row_word = (state_q == PASS_ONE) ? beat_q : read_word_q;
  assign row_write_data = data_beat;
  assign gamma_read = p2_read_q | pf_read_q;
  assign gamma_word = read_word_q;

  // read data arrives three cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_return_q <= '0;
      pf_return_q <= '0;
    end else begin
      p2_return_q <= {p2_return_q[1:0], p2_read_q};
      pf_return_q <= {pf_return_q[1:0], pf_read_q};
    end
  end

  assign pf_push = pf_return_q[2];

  // pass-two beats return in order
  logic p2_beat_clk;

  nbu_clock_gate u_p2_beat_gate (
    .clk     (clk),
    .en      (p2_return_q[2] | ~rst_n),
    .test_en (scan_en),
    .gclk    (p2_beat_clk)
  );

  always_ff @(posedge p2_beat_clk) begin
    if (!rst_n) begin
      p2_return_beat_q <= '0;
    end else begin
      p2_return_beat_q <= p2_return_beat_q + 10'd1;
    end
  end

  // prefetch queue
  logic pf_state_clk;
  logic pf_pop;

  assign pf_pop = data_take;

  nbu_clock_gate u_pf_state_gate (
    .clk     (clk),
    .en      (pf_issue | pf_push | pf_pop | ~rst_n),
    .test_en (scan_en),
    .gclk    (pf_state_clk)
  );

  always_ff @(posedge pf_state_clk) begin
    if (!rst_n) begin
      pf_write_q <= '0;
      pf_first_q <= '0;
      pf_count_q <= '0;
      pf_reserved_q <= '0;
      pf_words_q <= '0;
    end else begin
      if (pf_push) begin
        pf_write_q <= pf_write_q + 1'b1;
      end
      if (pf_pop) begin
        pf_first_q <= pf_first_q + 1'b1;
      end
      pf_count_q <= pf_count_q + (PF_BITS+1)'(pf_push) - (PF_BITS+1)'(pf_pop);
      pf_reserved_q <= pf_reserved_q + (PF_BITS+1)'(pf_issue) - (PF_BITS+1)'(pf_pop);
      if (pf_pop & last_beat) begin
        pf_words_q <= '0;
      end else if (pf_issue) begin
        pf_words_q <= pf_words_q + 11'd1;
      end
    end
  end

  for (genvar slot = 0; slot < PF_SLOTS; slot++) begin : g_pf_slot
    logic slot_clk;

    nbu_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (pf_push & (pf_write_q == PF_BITS'(slot))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [63:0] word_q;

    always_ff @(posedge slot_clk) begin
      word_q <= gamma_read_data;
    end

    assign pf_slot_q[slot] = word_q;
  end

  // beat into the split stage: the ingress in pass one, the stores in pass two
  logic [63:0] beat_in_xdy;
  logic [63:0] beat_in_gamma;
  logic [9:0]  beat_in_index;

  assign beat_in_valid = data_take | p2_return_q[2];
  assign beat_in_pass = p2_return_q[2];
  assign beat_in_xdy = (state_q == PASS_ONE) ? data_beat : row_read_data;
  assign beat_in_gamma = (state_q == PASS_ONE) ? pf_head : gamma_read_data;
  assign beat_in_index = (state_q == PASS_ONE) ? beat_q : p2_return_beat_q;

  // held beat for the later steps of a beat
  logic [63:0]           held_xdy_q;
  logic [63:0]           held_gamma_q;
  logic [9:0]            held_index_q;
  logic                  held_pass_q;
  logic [GROUP_BITS-1:0] group;
  logic                  source_valid;
  logic [63:0]           source_xdy;
  logic [63:0]           source_gamma;
  logic [9:0]            source_index;
  logic                  source_pass;

  if (STEPS_PER_BEAT > 1) begin : g_split
    logic held_clk;
    logic split_clk;

    nbu_clock_gate u_held_gate (
      .clk     (clk),
      .en      (split_free),
      .test_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_xdy_q <= beat_in_xdy;
      held_gamma_q <= beat_in_gamma;
      held_index_q <= beat_in_index;
      held_pass_q <= beat_in_pass;
    end

    nbu_clock_gate u_split_gate (
      .clk     (clk),
      .en      (beat_in_valid | !split_free | ~rst_n),
      .test_en (scan_en),
      .gclk    (split_clk)
    );

    always_ff @(posedge split_clk) begin
      if (!rst_n) begin
        split_left_q <= '0;
      end else if (!split_free) begin
        split_left_q <= split_left_q - 1'b1;
      end else if (beat_in_valid) begin
        split_left_q <= GROUP_BITS'(STEPS_PER_BEAT - 1);
      end
    end

    assign group = GROUP_BITS'(STEPS_PER_BEAT - int'(split_left_q));
    assign source_valid = !split_free | beat_in_valid;
    assign source_xdy = split_free ? beat_in_xdy : held_xdy_q;
    assign source_gamma = split_free ? beat_in_gamma : held_gamma_q;
    assign source_index = split_free ? beat_in_index : held_index_q;
    assign source_pass = split_free ? beat_in_pass : held_pass_q;
  end else begin : g_no_split
    assign split_left_q = '0;
    assign group = '0;
    assign source_valid = beat_in_valid;
    assign source_xdy = beat_in_xdy;
    assign source_gamma = beat_in_gamma;
    assign source_index = beat_in_index;
    assign source_pass = beat_in_pass;
  end

  // step register at the lane inputs
  logic [STEP_BITS-1:0] step_index;
  logic [GROUP_BITS-1:0] step_group;
  logic                 first_step;
  logic                 last_step;
  logic                 step_clk;

  assign step_group = split_free ? '0 : group;

  if (STEPS_PER_BEAT > 1) begin : g_step_index
    assign step_index = {source_index, step_group};
  end else begin : g_beat_index
    assign step_index = source_index;
  end

  assign first_step = step_index == '0;
  assign last_step = step_index == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= source_valid;
    end
  end

  nbu_clock_gate u_step_gate (
    .clk     (clk),
    .en      (source_valid),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_pass <= source_pass;
    step_tag <= {tile_last_q, tile_first_q, last_step, first_step, step_index};
    for (int lane = 0; lane < LANES; lane++) begin
      step_x[8*lane +: 8] <= source_xdy[16*(int'(step_group)*LANES + lane) +: 8];
      step_dy[8*lane +: 8] <= source_xdy[16*(int'(step_group)*LANES + lane) + 8 +: 8];
      step_gamma[16*lane +: 16] <= source_gamma[16*(int'(step_group)*LANES + lane) +: 16];
    end
  end

  // dx credit: one per beat issued in pass two, returned as the beat leaves
  logic dx_credit_clk;

  nbu_clock_gate u_dx_credit_gate (
    .clk     (clk),
    .en      (p2_issue | dx_beat_sent | ~rst_n),
    .test_en (scan_en),
    .gclk    (dx_credit_clk)
  );

  always_ff @(posedge dx_credit_clk) begin
    if (!rst_n) begin
      dx_credit_q <= DX_BITS'(DX_SLOTS);
    end else begin
      dx_credit_q <= dx_credit_q - DX_BITS'(p2_issue) + DX_BITS'(dx_beat_sent);
    end
  end

endmodule
