// Directed unit test of F0's gradient accumulator (nbu_grad_acc with its four
// nbu_sram_256x256 banks) and the dw output (nbu_dw_out) that returns its
// credit. A model of the sequencer sends tiles of rows as groups of two
// columns, with gaps before first halves and between the halves of a word,
// and holds a group of the first row of a tile until the drain has read its
// word, as the sequencer's interlock does. The dw stream is stalled and the
// credit returns (slot_free) are withheld at chosen drain words and at random.
//
// Plusargs: +scenario=NAME (full_speed, half_gaps, dw_stalls, catch_up or
// random) and +seed=N. The last line is "F0_ACC RUN PASS: ..." or "F0_ACC RUN FAIL: ...".
module f0_acc_tb;

  localparam int LANES = 2;
  localparam int TAG_BITS = 15;
  localparam int STEP_BITS = TAG_BITS - 4;
  localparam int DW_SLOTS = 5;
  localparam int COLUMNS = 4096;
  localparam int GROUPS = COLUMNS / LANES;
  localparam int WORDS = COLUMNS / 4;
  localparam int MAX_TILES = 16;
  localparam int MAX_LISTED = 8;
  // idle cycles between the last pass-one group of a row and the first of
  // the next row in the top-level workload run (2,065 cycles from one to the
  // other): the turn and pass two of the row
  localparam int PASS_TWO_GAP = 2064;
  localparam int TIME_OUT = 1_000_000;
  // the stop of dw at the start of each drain in catch_up
  localparam int CATCH_UP_STOP = 600;

  // ---------------------------------------------------------------- clock
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int unsigned cycle = 0;

  // Inputs change at the drive point, two time units after a rising edge
  // (period 10), and outputs and internal signals are sampled at the sample
  // point, three before the next one, so every check sees the inputs and
  // registers of one cycle. The cycle number counts rising edges.
  event drive_point;
  event sample_point;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
    #2;
    at_drive_point();
    -> drive_point;
    #5;
    -> sample_point;
  end

  // ---------------------------------------------------------------- DUT
  logic                 in_valid = 1'b0;
  logic [TAG_BITS-1:0]  in_tag = '0;
  logic [63:0]          in_pw = '0;
  logic [63:0]          in_df = '0;
  logic                 drain_busy;
  logic [11:0]          drain_count;
  logic                 word_valid;
  logic [127:0]         word;
  logic                 word_last;
  logic                 slot_free_acc = 1'b0;
  logic                 slot_free_dw;
  logic [63:0]          dw_tdata;
  logic                 dw_tvalid;
  logic                 dw_tready = 1'b1;
  logic                 dw_tlast;

  nbu_grad_acc #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS),
    .DW_SLOTS (DW_SLOTS)
  ) u_acc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_tag      (in_tag),
    .in_pw       (in_pw),
    .in_df       (in_df),
    .drain_busy  (drain_busy),
    .drain_count (drain_count),
    .word_valid  (word_valid),
    .word        (word),
    .word_last   (word_last),
    .slot_free   (slot_free_acc)
  );

  nbu_dw_out #(
    .SLOTS (DW_SLOTS)
  ) u_dw (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .word_valid (word_valid),
    .word       (word),
    .word_last  (word_last),
    .slot_free  (slot_free_dw),
    .dw_tdata   (dw_tdata),
    .dw_tvalid  (dw_tvalid),
    .dw_tready  (dw_tready),
    .dw_tlast   (dw_tlast)
  );

  // ---------------------------------------------------------------- faults
  int unsigned faults = 0;
  string fault_kind [$];
  int unsigned fault_kind_count [string];

  function automatic void fault(input string kind, input string detail);
    if (!fault_kind_count.exists(kind)) begin
      fault_kind_count[kind] = 0;
      fault_kind.push_back(kind);
    end
    fault_kind_count[kind]++;
    if (faults < 20)
      $display("F0_ACC FAULT cycle %0d: %s: %s", cycle, kind, detail);
    faults++;
  endfunction

  // ---------------------------------------------------------------- values
  // Every pw and df is a small integer, or -0 in a few columns, so every FP32
  // sum is exact and the reference is integer arithmetic. A sum is -0 only
  // when every term is -0 (the replace adds to -0); any other zero sum is +0.
  function automatic logic [31:0] fp32(input int value, input bit negative_zero);
    int unsigned magnitude;
    int top;
    if (negative_zero)
      return 32'h8000_0000;
    if (value == 0)
      return 32'h0000_0000;
    magnitude = (value < 0) ? -value : value;
    if (magnitude >= (1 << 24))
      $fatal(1, "f0_acc_tb: %0d is not exact in FP32", value);
    top = 23;
    while (!magnitude[top])
      top--;
    return {value < 0, 8'(127 + top), 23'(magnitude << (23 - top))};
  endfunction

  function automatic int pw_value(input int tile, input int row, input int column);
    return ((column * 3 + row * 7919 + tile * 104729) % 20011) - 10005;
  endfunction

  function automatic int df_value(input int tile, input int row, input int column);
    return ((column * 5 + row * 6007 + tile * 7) % 30011) - 15005;
  endfunction

  // -0 in pw in every 97th column from 5 in every row, and in df of every
  // 89th column from 11 in first rows only
  function automatic bit pw_negative_zero(input int tile, input int row, input int column);
    return column % 97 == 5;
  endfunction

  function automatic bit df_negative_zero(input int tile, input int row, input int column);
    return row == 0 && column % 89 == 11;
  endfunction

  // expected sums of each tile, complete once its last row has been sent
  int expected_g [MAX_TILES][COLUMNS];
  int expected_b [MAX_TILES][COLUMNS];
  bit expected_g_nz [MAX_TILES][COLUMNS];
  bit expected_b_nz [MAX_TILES][COLUMNS];

  function automatic logic [63:0] column_bits(input int tile, input int column);
    return {fp32(expected_b[tile][column], expected_b_nz[tile][column]),
            fp32(expected_g[tile][column], expected_g_nz[tile][column])};
  endfunction

  // ---------------------------------------------------------------- scenario
  string scenario = "full_speed";
  int seed = 1;
  int tiles = 0;
  int tile_rows [MAX_TILES];
  // cycles from the last group of a tile to the first of the next, never
  // before the drain has started (-1: as soon as it has started)
  int tile_gap [MAX_TILES];
  // cycles between the drain count and the interlock decision
  int tile_latency [MAX_TILES];
  // gap pattern of the tile's rows: 0 none, 1 directed, 2 random
  int tile_gaps [MAX_TILES];
  int row_gap = 0;
  // dw stalls: 0 none, 1 directed at drain words, 2 random
  int stall_mode = 0;
  bit require_no_loss = 1'b0;
  bit require_no_starving = 1'b0;
  bit require_stall_cover = 1'b0;
  bit require_gap_cover = 1'b0;

  function automatic int draw(input int limit);
    return (limit <= 1) ? 0 : int'($urandom % limit);
  endfunction

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (scenario)
      // dw never stalled, no gap in pass one, rows and tiles as far apart as
      // in the top-level workload run
      "full_speed": begin
        tiles = 5;
        tile_rows = '{0: 3, 1: 2, 2: 1, 3: 2, 4: 1, default: 0};
        // four phases of the next tile's replace against the drain
        tile_gap = '{1: PASS_TWO_GAP, 2: PASS_TWO_GAP + 1, 3: PASS_TWO_GAP + 2, 4: PASS_TWO_GAP + 3,
                     default: PASS_TWO_GAP};
        tile_latency = '{default: 1};
        tile_gaps = '{default: 0};
        row_gap = PASS_TWO_GAP;
        stall_mode = 0;
        require_no_loss = 1'b1;
      end
      // the second half held back by 1, 2, 3 and more cycles, gaps before
      // first halves, rows back to back, each next tile's replace row sent
      // as soon as the drain has started
      "half_gaps": begin
        tiles = 3;
        tile_rows = '{0: 4, 1: 3, 2: 2, default: 0};
        tile_gap = '{default: -1};
        tile_latency = '{0: 0, 1: 1, 2: 3, default: 0};
        tile_gaps = '{default: 1};
        row_gap = 0;
        stall_mode = 0;
        require_gap_cover = 1'b1;
      end
      // dw stalls and withheld credit at every drain word mod 4 while the
      // next tile's replace row runs right behind the drain
      "dw_stalls": begin
        tiles = 7;
        tile_rows = '{0: 2, 1: 1, 2: 2, 3: 1, 4: 2, 5: 1, 6: 1, default: 0};
        tile_gap = '{0: -1, 1: 0, 2: 3, 3: -1, 4: 40, 5: -1, 6: 7, default: -1};
        tile_latency = '{0: 0, 1: 1, 2: 2, 3: 3, 4: 0, 5: 5, 6: 1, default: 0};
        tile_gaps = '{0: 0, 1: 0, 2: 1, 3: 0, 4: 1, 5: 0, 6: 0, default: 0};
        row_gap = 0;
        stall_mode = 1;
        require_stall_cover = 1'b1;
      end
      // a stop of dw at the start of each drain lets the next tile's replace
      // row catch up; then dw runs at full speed with the replace right
      // behind the drain, at every interlock delay from 0 to 15 cycles
      "catch_up": begin
        tiles = 16;
        tile_gap = '{default: -1};
        for (int t = 0; t < tiles; t++) begin
          tile_rows[t] = 1 + t % 2;
          tile_latency[t] = t;
        end
        tile_gaps = '{default: 0};
        row_gap = 0;
        stall_mode = 3;
        require_no_starving = 1'b1;
      end
      // everything at random
      "random": begin
        tiles = 6;
        for (int t = 0; t < tiles; t++) begin
          tile_rows[t] = 1 + draw(3);
          tile_gap[t] = (draw(3) == 0) ? -1 : draw(2) ? draw(64) : draw(PASS_TWO_GAP + 200);
          tile_latency[t] = draw(6);
          tile_gaps[t] = 2;
        end
        row_gap = 0;
        stall_mode = 2;
      end
      default: $fatal(1, "f0_acc_tb: unknown scenario %s", scenario);
    endcase
  end

  // ---------------------------------------------------------------- sequencer
  int unsigned groups_sent = 0;
  int unsigned held_cycles = 0;
  int unsigned held_by_tile [MAX_TILES];
  int unsigned tile_first_group_cycle [MAX_TILES];
  int unsigned tile_last_group_cycle [MAX_TILES];
  int unsigned first_row_end_cycle [MAX_TILES];
  int unsigned drains_started = 0;
  int unsigned drain_start_cycle [MAX_TILES];
  int unsigned interlock_violations = 0;
  int current_latency = 0;

  // drain count and busy as seen some cycles ago, never from before the
  // current drain started
  logic [11:0] count_history [16];
  int unsigned since_drain_start = 0;

  // gap counts sent: second halves held back by n cycles, first halves by n
  int unsigned second_gap_seen [16];
  int unsigned first_gap_seen [16];

  // Directed gaps: in words 0 to 7 of every 16 from rotating tables, none in
  // words 8 to 15, so that both held-back halves and unbroken stretches occur
  // at every bank.
  function automatic int second_gap(input int tile, input int row, input int w);
    int pattern [9] = '{0, 1, 2, 3, 4, 5, 7, 9, 13};
    case (tile_gaps[tile])
      0: return 0;
      1: return (w % 16 < 8) ? pattern[(w + row * 2 + tile) % 9] : 0;
      default: return (draw(4) == 0) ? 1 + draw(draw(2) ? 4 : 16) : 0;
    endcase
  endfunction

  function automatic int first_gap(input int tile, input int row, input int w);
    int pattern [7] = '{0, 1, 2, 3, 6, 0, 11};
    case (tile_gaps[tile])
      0: return 0;
      1: return (w % 16 < 8) ? pattern[(w * 3 + row + tile) % 7] : 0;
      default: return (draw(5) == 0) ? 1 + draw(draw(2) ? 3 : 24) : 0;
    endcase
  endfunction

  task automatic idle();
    @(drive_point);
    in_valid = 1'b0;
    in_tag = 'x;
    in_pw = 'x;
    in_df = 'x;
  endtask

  // the interlock: a group of word w of a first row only once the drain has
  // read word w, judged on the count of current_latency cycles ago
  function automatic bit drain_allows(input int w);
    logic [11:0] seen;
    if (drain_busy !== 1'b1)
      return 1'b1;
    seen = (since_drain_start > current_latency) ? count_history[current_latency] : 12'd0;
    return seen >= 12'(2 * w + 2);
  endfunction

  task automatic send_group(input int tile, input int row, input int g, input bit tile_first, input bit tile_last);
    int w;
    w = g / 2;
    @(drive_point);
    while (tile_first && !drain_allows(w)) begin
      in_valid = 1'b0;
      in_tag = 'x;
      in_pw = 'x;
      in_df = 'x;
      held_cycles++;
      held_by_tile[tile]++;
      @(drive_point);
    end
    // the real interlock never lets a replace overtake the drain
    if (tile_first && drain_busy === 1'b1 && drain_count < 12'(2 * w + 2)) begin
      interlock_violations++;
      fault("interlock", $sformatf("tile %0d word %0d sent at drain count %0d", tile, w, drain_count));
    end
    in_valid = 1'b1;
    in_tag = {tile_last, tile_first, g == GROUPS - 1, g == 0, STEP_BITS'(g)};
    for (int l = 0; l < LANES; l++) begin
      int column;
      int pw;
      int df;
      bit pw_nz;
      bit df_nz;
      column = g * LANES + l;
      pw_nz = pw_negative_zero(tile, row, column);
      df_nz = df_negative_zero(tile, row, column);
      pw = pw_nz ? 0 : pw_value(tile, row, column);
      df = df_nz ? 0 : df_value(tile, row, column);
      in_pw[32*l +: 32] = fp32(pw, pw_nz);
      in_df[32*l +: 32] = fp32(df, df_nz);
      if (row == 0) begin
        expected_g[tile][column] = pw;
        expected_b[tile][column] = df;
        expected_g_nz[tile][column] = pw_nz;
        expected_b_nz[tile][column] = df_nz;
      end else begin
        expected_g[tile][column] += pw;
        expected_b[tile][column] += df;
        expected_g_nz[tile][column] &= pw_nz;
        expected_b_nz[tile][column] &= df_nz;
      end
    end
    groups_sent++;
    if (row == 0 && g == 0)
      tile_first_group_cycle[tile] = cycle;
    if (row == 0 && g == GROUPS - 1)
      first_row_end_cycle[tile] = cycle;
    if (tile_last && g == GROUPS - 1)
      tile_last_group_cycle[tile] = cycle;
  endtask

  task automatic send_row(input int tile, input int row);
    bit tile_first;
    bit tile_last;
    int gap;
    tile_first = row == 0;
    tile_last = row == tile_rows[tile] - 1;
    for (int w = 0; w < WORDS; w++) begin
      gap = first_gap(tile, row, w);
      if (w > 0 || row > 0)
        first_gap_seen[(gap > 15) ? 15 : gap]++;
      repeat (gap) idle();
      send_group(tile, row, 2 * w, tile_first, tile_last);
      gap = second_gap(tile, row, w);
      second_gap_seen[(gap > 15) ? 15 : gap]++;
      repeat (gap) idle();
      send_group(tile, row, 2 * w + 1, tile_first, tile_last);
    end
  endtask

  bit stimulus_done = 1'b0;

  initial begin
    foreach (held_by_tile[t])
      held_by_tile[t] = 0;
    foreach (count_history[i])
      count_history[i] = '0;
    repeat (4) @(drive_point);
    rst_n = 1'b1;
    repeat (3) @(drive_point);
    for (int t = 0; t < tiles; t++) begin
      current_latency = tile_latency[t];
      if (t > 0) begin
        // the next tile never starts before the drain of this one
        while (drains_started < t)
          idle();
        if (tile_gap[t] >= 0)
          while (cycle < tile_last_group_cycle[t-1] + tile_gap[t] + 1)
            idle();
      end
      for (int r = 0; r < tile_rows[t]; r++) begin
        if (r > 0)
          repeat (row_gap) idle();
        send_row(t, r);
      end
    end
    idle();
    stimulus_done = 1'b1;
  end

  // ---------------------------------------------------------------- drain
  // At the drive point, before the sequencer is woken: the drain count history,
  // the drain starts, the stall program, dw_tready and the credit returns.
  bit drain_busy_q = 1'b0;

  // slot_free of the dw output is passed on in its own cycle or held back
  int unsigned credit_pending = 0;
  bit release_ok = 1'b1;
  int unsigned slots_returned = 0;

  // Directed stalls: at each drain read of word w (three in four, at every
  // bank in turn), hold dw_tready low or withhold the credit returns for a
  // length from a rotating table. Random: both at random, with long stops.
  int unsigned ready_block = 0;
  int unsigned free_block = 0;
  int unsigned stall_events [4];
  int stall_lengths [11] = '{1, 2, 3, 4, 5, 6, 7, 9, 12, 17, 30};
  int unsigned stall_index = 0;
  bit stall_trigger = 1'b0;
  int stall_word = 0;

  task automatic at_drive_point();
    if (rst_n) begin
      for (int i = 15; i > 0; i--)
        count_history[i] = count_history[i-1];
      count_history[0] = drain_count;
      if (drain_busy === 1'b1 && !drain_busy_q) begin
        if (drains_started < MAX_TILES)
          drain_start_cycle[drains_started] = cycle;
        drains_started++;
        since_drain_start = 0;
      end else begin
        since_drain_start++;
      end
      drain_busy_q = drain_busy === 1'b1;

      if (ready_block > 0)
        ready_block--;
      if (free_block > 0)
        free_block--;
      case (stall_mode)
        1: begin
          if (stall_trigger) begin
            stall_events[stall_word % 4]++;
            if ((stall_index % 3) == 2)
              ready_block = stall_lengths[stall_index % 11];
            else
              free_block = stall_lengths[(stall_index * 7) % 11];
            stall_index++;
          end
        end
        3: begin
          if (stall_trigger)
            ready_block = CATCH_UP_STOP;
        end
        2: begin
          if (ready_block == 0 && draw(200) == 0)
            ready_block = (draw(8) == 0) ? 50 + draw(400) : 1 + draw(12);
          if (free_block == 0 && draw(150) == 0)
            free_block = 1 + draw(10);
        end
        default: ;
      endcase
      stall_trigger = 1'b0;
      if (stall_mode == 2)
        dw_tready = ready_block == 0 && draw(6) != 0;
      else
        dw_tready = ready_block == 0;
      release_ok = free_block == 0;

      if (slot_free_dw === 1'b1)
        credit_pending++;
      if (credit_pending > 0 && release_ok) begin
        slot_free_acc = 1'b1;
        credit_pending--;
        slots_returned++;
      end else begin
        slot_free_acc = 1'b0;
      end
    end
  endtask

  // At the sample point: the drained words, the dw beats, the credit and the
  // cover of the drain's reads.
  int unsigned words_seen = 0;
  int unsigned drain_reads_counted = 0;
  int drain_tile = 0;
  int drain_half = 0;
  int unsigned last_word_cycle = 0;

  int unsigned beats_seen = 0;
  int beat_tile = 0;
  int beat_column = 0;
  int unsigned beat_first_cycle [MAX_TILES];
  int unsigned beat_last_cycle [MAX_TILES];
  int unsigned dw_bubbles [MAX_TILES];
  // cycles inside a tile's dw stream with dw_tready high and no beat
  int unsigned dw_starved [MAX_TILES];
  int unsigned last_beat_cycle = 0;

  // Each drain read that could have come earlier (it waited for credit or
  // for a bank write) is binned by its word mod 4 and by its distance to the
  // nearest write of its bank within three cycles either way. A read that a
  // write held back is binned by word mod 4 as well.
  int unsigned cover_deferred [4];
  int unsigned cover_near [4][7];
  int unsigned deferred_reads = 0;
  int unsigned last_write_cycle [4];
  bit          bank_written [4];
  int unsigned recent_read_cycle [4];
  bit          recent_read_waited [4];
  bit          drain_waiting = 1'b0;

  always @(sample_point) begin
    if (rst_n) begin
      // drained 128-bit words: columns 2k and 2k + 1 in order, the high half
      // of a 256-bit word in the cycle after its low half, word_last on the
      // last of the tile
      if ($isunknown({word_valid, dw_tvalid, slot_free_dw, drain_busy, drain_count}))
        fault("unknown output", $sformatf("word_valid %b dw_tvalid %b slot_free %b drain_busy %b drain_count %h",
                                          word_valid, dw_tvalid, slot_free_dw, drain_busy, drain_count));
      if (word_valid === 1'b1) begin
        logic [127:0] expected;
        words_seen++;
        if (drain_tile >= tiles) begin
          fault("extra word", $sformatf("a drained word after the last tile, %h", word));
        end else begin
          expected = {column_bits(drain_tile, 2 * drain_half + 1), column_bits(drain_tile, 2 * drain_half)};
          if (word !== expected)
            fault("drained value", $sformatf("tile %0d columns %0d and %0d: %h, expected %h", drain_tile,
                                             2 * drain_half, 2 * drain_half + 1, word, expected));
          if (word_last !== (drain_half == GROUPS - 1))
            fault("word_last", $sformatf("tile %0d half %0d: word_last %b", drain_tile, drain_half, word_last));
          if (drain_half % 2 == 1 && last_word_cycle != cycle - 1)
            fault("split word", $sformatf("tile %0d word %0d: high half %0d cycles after the low half",
                                          drain_tile, drain_half / 2, cycle - last_word_cycle));
          drain_half++;
          if (drain_half == GROUPS) begin
            drain_half = 0;
            drain_tile++;
          end
        end
        last_word_cycle = cycle;
      end else if (drain_half % 2 == 1 && last_word_cycle == cycle - 1) begin
        fault("split word", $sformatf("tile %0d word %0d: no high half in the cycle after the low half",
                                      drain_tile, drain_half / 2));
      end
      if (word_valid !== 1'b1 && word_last === 1'b1)
        fault("word_last", "word_last without word_valid");

      // dw beats: one column a beat, {dbeta, dgamma}, dw_tlast on 4,095
      if (beat_tile < tiles && beat_column > 0 && dw_tready === 1'b1 && dw_tvalid !== 1'b1)
        dw_starved[beat_tile]++;
      if (dw_tvalid === 1'b1 && dw_tready === 1'b1) begin
        beats_seen++;
        if (beat_tile >= tiles) begin
          fault("extra dw beat", $sformatf("%h", dw_tdata));
        end else begin
          if (dw_tdata !== column_bits(beat_tile, beat_column))
            fault("dw beat", $sformatf("tile %0d column %0d: %h, expected %h", beat_tile, beat_column, dw_tdata,
                                       column_bits(beat_tile, beat_column)));
          if (dw_tlast !== (beat_column == COLUMNS - 1))
            fault("dw_tlast", $sformatf("tile %0d column %0d: dw_tlast %b", beat_tile, beat_column, dw_tlast));
          if (beat_column == 0) begin
            beat_first_cycle[beat_tile] = cycle;
            dw_bubbles[beat_tile] = 0;
          end else if (cycle != last_beat_cycle + 1) begin
            dw_bubbles[beat_tile] += cycle - last_beat_cycle - 1;
          end
          last_beat_cycle = cycle;
          beat_column++;
          if (beat_column == COLUMNS) begin
            beat_last_cycle[beat_tile] = cycle;
            beat_column = 0;
            beat_tile++;
          end
        end
      end

      // words sent to the dw queue and not yet returned as credit
      if (words_seen > slots_returned + DW_SLOTS)
        fault("credit", $sformatf("%0d words in the dw queue against %0d slots", words_seen - slots_returned,
                                  DW_SLOTS));

      // drain_count: two 128-bit words for each drain read since the drain
      // started, as the sequencer's interlock reads it
      if (drain_count !== 12'(2 * drain_reads_counted))
        fault("drain count", $sformatf("%0d after %0d drain reads", drain_count, drain_reads_counted));
      if (u_acc.drain_start === 1'b1)
        drain_reads_counted = 0;
      else if (u_acc.drain_read === 1'b1)
        drain_reads_counted++;

      // the stall program acts on drain reads
      if (u_acc.drain_read === 1'b1 && stall_mode == 3 && u_acc.drain_word_q == '0)
        stall_trigger = 1'b1;
      if (u_acc.drain_read === 1'b1 && stall_mode == 1) begin
        int w;
        w = int'(u_acc.drain_word_q);
        if ((w + w / 4) % 4 != 3) begin
          stall_trigger = 1'b1;
          stall_word = w;
        end
      end

      // cover of the drain's reads against the writes of their banks
      begin
        bit wants;
        int bank;
        bank = int'(u_acc.drain_word_q[1:0]);
        wants = u_acc.drain_busy === 1'b1 && u_acc.drain_stage_q[1] !== 1'b1;
        if (wants && u_acc.credit_q >= 2 && u_acc.drain_read !== 1'b1) begin
          deferred_reads++;
          if (u_acc.write_valid === 1'b1 && int'(u_acc.write_bank) == bank)
            cover_deferred[bank]++;
        end
        if (u_acc.write_valid === 1'b1) begin
          int b;
          b = int'(u_acc.write_bank);
          if (recent_read_waited[b] && cycle - recent_read_cycle[b] <= 3)
            cover_near[b][3 - (cycle - recent_read_cycle[b])]++;
          last_write_cycle[b] = cycle;
          bank_written[b] = 1'b1;
        end
        if (u_acc.drain_read === 1'b1) begin
          recent_read_cycle[bank] = cycle;
          recent_read_waited[bank] = drain_waiting;
          if (drain_waiting && bank_written[bank] && cycle - last_write_cycle[bank] <= 3)
            cover_near[bank][3 + (cycle - last_write_cycle[bank])]++;
          drain_waiting = 1'b0;
        end else if (wants) begin
          drain_waiting = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- report
  function automatic string kinds();
    string text;
    text = "";
    foreach (fault_kind[i])
      if (i < MAX_LISTED)
        text = $sformatf("%s%s%s %0d", text, (i == 0) ? "" : ", ", fault_kind[i], fault_kind_count[fault_kind[i]]);
    return text;
  endfunction

  function automatic string list16(input int unsigned counts [16]);
    string text;
    text = "";
    for (int i = 0; i < 16; i++)
      text = $sformatf("%s%s%0d", text, (i == 0) ? "" : " ", counts[i]);
    return text;
  endfunction

  initial begin
    string line;
    string missing;
    string timing;
    int unsigned lost;
    int unsigned expected_words;
    // the stimulus and every drain out of the dw stream, or the time-out,
    // which also ends a stimulus that waits for a drain that never starts
    while (cycle < TIME_OUT && !(stimulus_done && beat_tile >= tiles))
      @(sample_point);
    repeat (20) @(sample_point);

    expected_words = tiles * GROUPS;
    if (drains_started != tiles)
      fault("drains", $sformatf("%0d drains started for %0d tiles", drains_started, tiles));
    if (words_seen != expected_words)
      fault("drained words", $sformatf("%0d of %0d", words_seen, expected_words));
    if (beats_seen != tiles * COLUMNS)
      fault("dw beats", $sformatf("%0d of %0d", beats_seen, tiles * COLUMNS));
    if (u_acc.drain_busy !== 1'b0)
      fault("drain", "still busy at the end");

    // coverage that the scenario promises
    missing = "";
    if (require_gap_cover) begin
      for (int n = 0; n <= 4; n++)
        if (second_gap_seen[n] == 0)
          missing = $sformatf("%s second-half gap %0d,", missing, n);
      if (second_gap_seen[5] + second_gap_seen[7] + second_gap_seen[9] + second_gap_seen[13] == 0)
        missing = {missing, " second-half gap over 4,"};
      for (int n = 1; n <= 3; n++)
        if (first_gap_seen[n] == 0)
          missing = $sformatf("%s first-half gap %0d,", missing, n);
    end
    if (require_stall_cover) begin
      for (int b = 0; b < 4; b++) begin
        if (stall_events[b] == 0)
          missing = $sformatf("%s stall at drain word %0d mod 4,", missing, b);
        if (cover_deferred[b] == 0)
          missing = $sformatf("%s read held by a write of bank %0d,", missing, b);
        for (int o = 0; o < 7; o++)
          if (o != 3 && cover_near[b][o] == 0)
            missing = $sformatf("%s read %0d cycles %s a write in bank %0d,", missing, (o < 3) ? 3 - o : o - 3,
                                (o < 3) ? "before" : "after", b);
      end
    end

    // tile boundary cost: interlock holds and dw bubbles in each drain
    lost = 0;
    timing = "";
    for (int t = 0; t < tiles; t++) begin
      lost += dw_bubbles[t];
      timing = $sformatf({"%s%s tile %0d: %0d rows, first row %0d cycles, held %0d, drain %0d to %0d, ",
                          "dw %0d beats in %0d cycles, %0d ready cycles without a beat"},
                         timing, (t == 0) ? "" : ";", t, tile_rows[t],
                         first_row_end_cycle[t] - tile_first_group_cycle[t] + 1, held_by_tile[t],
                         drain_start_cycle[t], beat_last_cycle[t], COLUMNS,
                         beat_last_cycle[t] - beat_first_cycle[t] + 1, dw_starved[t]);
    end
    $display("F0_ACC TIMING %s", timing);
    $display("F0_ACC COVER second halves held back by 0 to 15 or more cycles: %s", list16(second_gap_seen));
    $display("F0_ACC COVER first halves held back by 0 to 15 or more cycles: %s", list16(first_gap_seen));
    $display("F0_ACC COVER stalls at drain words 0 to 3 mod 4: %0d %0d %0d %0d", stall_events[0], stall_events[1],
             stall_events[2], stall_events[3]);
    $display("F0_ACC COVER drain reads held by a write of their bank, banks 0 to 3: %0d %0d %0d %0d",
             cover_deferred[0], cover_deferred[1], cover_deferred[2], cover_deferred[3]);
    for (int b = 0; b < 4; b++)
      $display("F0_ACC COVER bank %0d: waiting drain reads 3, 2, 1 cycles before and 1, 2, 3 after a write: %0d %0d %0d %0d %0d %0d",
               b, cover_near[b][0], cover_near[b][1], cover_near[b][2], cover_near[b][4], cover_near[b][5],
               cover_near[b][6]);
    if (require_no_starving)
      for (int t = 0; t < tiles; t++)
        if (dw_starved[t] != 0)
          fault("dw starved", $sformatf("tile %0d (interlock delay %0d): %0d cycles with dw_tready high and no beat",
                                        t, tile_latency[t], dw_starved[t]));
    if (require_no_loss) begin
      if (held_cycles != 0)
        fault("lost cycles", $sformatf("the interlock held first-row groups for %0d cycles", held_cycles));
      if (lost != 0)
        fault("lost cycles", $sformatf("%0d cycles without a dw beat inside the drains", lost));
    end

    if (cycle >= TIME_OUT)
      fault("time-out", $sformatf("%0d of %0d words drained by cycle %0d", words_seen, expected_words, cycle));
    if (faults > 0)
      line = $sformatf("F0_ACC RUN FAIL: %s: %0d faults (%s)", scenario, faults, kinds());
    else if (missing != "")
      line = $sformatf("F0_ACC RUN FAIL: %s: cannot judge: not covered:%s", scenario,
                       missing.substr(0, missing.len() - 2));
    else
      line = $sformatf({"F0_ACC RUN PASS: %s: %0d tiles, %0d rows, %0d groups, %0d words drained and checked, ",
                        "%0d dw beats, %0d interlock-held cycles, %0d drain reads held, %0d dw bubbles, %0d cycles"},
                       scenario, tiles, groups_sent / GROUPS, groups_sent, words_seen, beats_seen, held_cycles,
                       deferred_reads, lost, cycle);
    $display("%s", line);
    $finish;
  end

endmodule
