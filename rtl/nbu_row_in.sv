module nbu_row_in #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // row stream
  input  logic [63:0] row_tdata,
  input  logic [7:0]  row_tuser,
  input  logic        row_tvalid,
  output logic        row_tready,
  input  logic        sweep_busy,

  // drain of the last tile, for the first row of the next
  input  logic        drain_busy,
  input  logic [11:0] drain_count,

  // first data beat of a tile's first row, accepted at the port
  output logic        tile_take,
  output logic [4:0]  take_context,

  // data beats of the started row
  output logic        data_valid,
  output logic [63:0] data_beat,
  input  logic        data_take,

  // header registers
  output logic        pending_valid,
  output logic        pending_last,
  input  logic        row_start,
  output logic [31:0] active_mean,
  output logic [31:0] active_rstd,
  output logic [4:0]  active_context,

  // gamma load
  input  logic        gamma_guard,
  input  logic [10:0] gamma_read_count,
  output logic        gamma_write,
  output logic [9:0]  gamma_write_word,
  output logic [63:0] gamma_write_data,
  input  logic        gamma_write_grant
);

  localparam logic       SLOW_DATA = LANES < 4;
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_GAMMA = 2'd1;
  localparam logic [1:0] KIND_HEADER = 2'd2;

  // port registers
  logic        ready_q;
  logic        ready_seen_q;
  logic        port_valid_q;
  logic [63:0] port_data_q;
  logic [7:0]  port_user_q;
  logic        port_clk;
  logic        accepted;

  assign row_tready = ready_q & rst_n;
  assign accepted = port_valid_q & ready_seen_q;

  always_ff @(posedge clk) begin
    port_valid_q <= row_tvalid;
    ready_seen_q <= row_tready;
  end

  // Port tracker: the rows of the stream in the order of acceptance at the
  // port, by the ingress's own rules (a header opens a row when none is open,
  // a row ends with its 1,024th data beat, other beats are discarded), so
  // that what the documents tie to the port is decided there and not when
  // the sequencer takes a beat.
  logic       port_header;
  logic       port_data;
  logic       port_open_q;
  logic       port_open_d;
  logic [9:0] port_count_q;
  logic [9:0] port_count_d;
  logic       port_first_q;
  logic       port_first_d;
  logic       port_last_q;
  logic       port_last_d;
  logic       port_tile_new_q;
  logic       port_tile_new_d;
  logic [4:0] port_context_q;
  logic [4:0] port_context_d;
  logic       drain_owed_q;
  logic       drain_owed_d;
  logic       port_row_end;
  logic       port_state_en;
  logic       port_state_clk;

  assign port_header = accepted & (port_user_q[1:0] == 2'd2) & !port_open_q;
  assign port_data = accepted & (port_user_q[1:0] == 2'd0) & port_open_q;
  assign port_row_end = port_data & (port_count_q == 10'd1023);

  // the formats of a tile are taken in the cycle after its first data beat
  // is accepted, from the context named by the header of its first row
  assign tile_take = port_data & port_first_q & (port_count_q == 10'd0);
  assign take_context = port_context_q;

  always_comb begin
    port_open_d = port_open_q;
    port_count_d = port_count_q;
    port_first_d = port_first_q;
    port_last_d = port_last_q;
    port_tile_new_d = port_tile_new_q;
    port_context_d = port_context_q;
    drain_owed_d = drain_owed_q & !drain_busy;
    if (port_header) begin
      port_open_d = 1'b1;
      port_count_d = '0;
      port_first_d = port_tile_new_q;
      port_last_d = port_user_q[2];
      port_context_d = port_user_q[7:3];
    end
    if (port_data) begin
      port_count_d = port_count_q + 10'd1;
    end
    if (port_row_end) begin
      port_open_d = 1'b0;
      port_tile_new_d = port_last_q;
      drain_owed_d = port_last_q;
    end
  end

  // a drain is owed from the last data beat of a tile until the drain starts
  assign port_state_en = port_header | port_data | drain_owed_q | ~rst_n;

  nbu_clock_gate u_port_state_gate (
    .clk     (clk),
    .en      (port_state_en),
    .test_en (scan_en),
    .gclk    (port_state_clk)
  );

  always_ff @(posedge port_state_clk) begin
    if (!rst_n) begin
      port_open_q <= 1'b0;
      port_count_q <= '0;
      port_first_q <= 1'b0;
      port_last_q <= 1'b0;
      port_tile_new_q <= 1'b1;
      port_context_q <= '0;
      drain_owed_q <= 1'b0;
    end else begin
      port_open_q <= port_open_d;
      port_count_q <= port_count_d;
      port_first_q <= port_first_d;
      port_last_q <= port_last_d;
      port_tile_new_q <= port_tile_new_d;
      port_context_q <= port_context_d;
      drain_owed_q <= drain_owed_d;
    end
  end

  // Drain interlock at the port: data beat b of a tile's first row is not
  // accepted before the drain of the last tile has read words 2b and 2b + 1,
  // so that no accepted beat waits on the drain. The beat that the next
  // ready can let in is at most the one after the beat that the present ready
  // lets in; between rows, it can be beat 0 only after a header let in now.
  logic        drain_row;
  logic [10:0] drain_beat;
  logic        drain_block;

  assign drain_row = port_open_d ? port_first_d : (port_tile_new_d & ready_q);
  assign drain_beat = port_open_d ? ({1'b0, port_count_d} + 11'(ready_q)) : 11'd0;
  assign drain_block = drain_row & (drain_owed_d | (drain_busy & (drain_count[11:1] <= drain_beat)));

  nbu_clock_gate u_port_gate (
    .clk     (clk),
    .en      (row_tready),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= row_tdata;
    port_user_q <= row_tuser;
  end

  // skid entries hold accepted beats older than the port register
  logic [71:0] skid_q [2];
  logic        skid_read_q;
  logic        skid_write_q;
  logic [1:0]  skid_count_q;
  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_user;
  logic [1:0]  head_kind;
  logic        take;
  logic        skid_push;
  logic        skid_pop;

  assign head_valid = (skid_count_q != 2'd0) | accepted;
  assign {head_user, head_data} = (skid_count_q != 2'd0) ? skid_q[skid_read_q]
                                                         : {port_user_q, port_data_q};
  assign head_kind = head_user[1:0];
  assign skid_pop = take & (skid_count_q != 2'd0);
  assign skid_push = accepted & !(take & (skid_count_q == 2'd0));

  // row and header state
  logic       row_open_q;
  logic       row_started_q;
  logic [9:0] data_count_q;
  logic [9:0] gamma_pointer_q;
  logic       gamma_allowed;
  logic       header_take;
  logic       gamma_take;
  logic       data_beat_take;

  // The load window compare is registered one word short, so that it holds
  // whether or not the pointer moves in this cycle.
  logic window_q;

  always_ff @(posedge clk) begin
    window_q <= ({1'b0, gamma_pointer_q} + 11'd1) < gamma_read_count;
  end

  assign gamma_allowed = !gamma_guard | window_q;

  always_comb begin
    take = 1'b0;
    header_take = 1'b0;
    gamma_take = 1'b0;
    data_beat_take = 1'b0;
    gamma_write = 1'b0;
    data_valid = 1'b0;
    if (head_valid) begin
      case (head_kind)
        KIND_DATA: begin
          if (row_started_q) begin
            data_valid = 1'b1;
            take = data_take;
            data_beat_take = data_take;
          end else begin
            take = !row_open_q;
          end
        end
        KIND_GAMMA: begin
          if (row_open_q) begin
            take = 1'b1;
          end else begin
            gamma_write = gamma_allowed;
            take = gamma_write_grant;
            gamma_take = gamma_write_grant;
          end
        end
        KIND_HEADER: begin
          take = 1'b1;
          header_take = !row_open_q;
        end
        default: begin
          take = 1'b1;
        end
      endcase
    end
  end

  assign data_beat = head_data;
  assign gamma_write_word = gamma_pointer_q;
  assign gamma_write_data = head_data;

  // Ready for a beat when at most one other is held or arriving, which keeps
  // one beat a cycle. While a row's data beats are taken at half that rate or
  // less, only one beat is let in at a time, so that the last beat of pass one
  // does not wait in the skid entries.
  logic [1:0] held_after;
  logic [1:0] held_limit;
  logic       ready_d;

  assign held_after = skid_count_q + 2'(accepted) - 2'(take);
  assign held_limit = (SLOW_DATA & row_started_q) ? 2'd1 : 2'd2;
  assign ready_d = ((held_after + 2'(ready_q)) < held_limit) & !sweep_busy & !drain_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
    end
  end

  // skid entries
  logic skid_state_clk;

  nbu_clock_gate u_skid_state_gate (
    .clk     (clk),
    .en      (skid_push | skid_pop | ~rst_n),
    .test_en (scan_en),
    .gclk    (skid_state_clk)
  );

  always_ff @(posedge skid_state_clk) begin
    if (!rst_n) begin
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
      skid_count_q <= 2'd0;
    end else begin
      if (skid_push) begin
        skid_write_q <= !skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= !skid_read_q;
      end
      skid_count_q <= skid_count_q + 2'(skid_push) - 2'(skid_pop);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    logic slot_clk;

    nbu_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (skid_push & (skid_write_q == 1'(slot))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [71:0] beat_q;

    always_ff @(posedge slot_clk) begin
      beat_q <= {port_user_q, port_data_q};
    end

    assign skid_q[slot] = beat_q;
  end

  // row state
  logic row_state_clk;

  logic row_end;

  assign row_end = data_beat_take & (data_count_q == 10'd1023);

  nbu_clock_gate u_row_state_gate (
    .clk     (clk),
    .en      (header_take | row_start | row_end | ~rst_n),
    .test_en (scan_en),
    .gclk    (row_state_clk)
  );

  always_ff @(posedge row_state_clk) begin
    if (!rst_n) begin
      row_open_q <= 1'b0;
      row_started_q <= 1'b0;
    end else begin
      row_open_q <= !row_end & (row_open_q | header_take);
      row_started_q <= !row_end & (row_started_q | row_start);
    end
  end

  // beat counters
  logic count_clk;
  logic pointer_clk;

  nbu_clock_gate u_count_gate (
    .clk     (clk),
    .en      (data_beat_take | ~rst_n),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      data_count_q <= '0;
    end else begin
      data_count_q <= data_count_q + 10'd1;
    end
  end

  nbu_clock_gate u_pointer_gate (
    .clk     (clk),
    .en      (gamma_take | ~rst_n),
    .test_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      gamma_pointer_q <= '0;
    end else begin
      gamma_pointer_q <= gamma_pointer_q + 10'd1;
    end
  end

  assign pending_valid = row_open_q & !row_started_q;

  // pending header
  logic [31:0] pending_mean_q;
  logic [31:0] pending_rstd_q;
  logic [4:0]  pending_context;
  logic        pending_clk;

  nbu_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (header_take),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_mean_q <= head_data[31:0];
    pending_rstd_q <= head_data[63:32];
    pending_last <= head_user[2];
    pending_context <= head_user[7:3];
  end

  // active header, held while the row's steps are in the lanes
  logic active_clk;

  nbu_clock_gate u_active_gate (
    .clk     (clk),
    .en      (row_start),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_mean <= pending_mean_q;
    active_rstd <= pending_rstd_q;
    active_context <= pending_context;
  end

endmodule
