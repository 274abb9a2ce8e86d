module nbu_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        sweep_busy,

  // formats taken when the first data beat of a tile is accepted, and
  // applied at the tile's first pass-one beat
  input  logic        tile_take,
  input  logic [4:0]  take_context,
  input  logic        tile_start,
  input  logic [4:0]  tile_context,
  output logic        fmt_x,
  output logic        fmt_dy,

  // scale at the start of the tile's first pass two
  input  logic        scale_take,
  output logic [7:0]  scale_exp,
  output logic        fmt_dx,

  // tile end
  input  logic        amax_valid,
  input  logic [31:0] amax,
  output logic        tile_done,
  output logic [4:0]  last_context,
  output logic [7:0]  last_exp,

  // context table access from the control registers
  input  logic        table_write,
  input  logic [4:0]  table_index,
  input  logic        table_field,
  input  logic [31:0] table_data,
  input  logic [4:0]  read_index,
  output logic [2:0]  read_format,
  output logic [7:0]  read_exp
);

  localparam logic [7:0] EXP_ONE = 8'd127;

  // context table: formats [0] x, [1] dy, [2] dx and the scale exponent
  logic [2:0] format_q [32];
  logic [7:0] exp_q [32];
  logic       update_write;
  logic [4:0] update_context_q;
  logic [7:0] update_exp_q;
  logic [7:0] written_exp;

  // a written exponent of 0 is stored as 1 and one of 255 as 254
  always_comb begin
    written_exp = table_data[30:23];
    if (written_exp == 8'd0) begin
      written_exp = 8'd1;
    end else if (written_exp == 8'hFF) begin
      written_exp = 8'hFE;
    end
  end

  for (genvar context_index = 0; context_index < 32; context_index++) begin : g_context
    logic control_hit;
    logic update_hit;
    logic entry_clk;

    assign control_hit = table_write & (table_index == 5'(context_index));
    assign update_hit = update_write & (update_context_q == 5'(context_index));

    nbu_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (control_hit | update_hit | ~rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [2:0] entry_format_q;
    logic [7:0] entry_exp_q;

    // the control write wins over a same-cycle tile-end update
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_format_q <= '0;
        entry_exp_q <= EXP_ONE;
      end else begin
        if (control_hit & !table_field) begin
          entry_format_q <= table_data[2:0];
        end
        if (control_hit & table_field) begin
          entry_exp_q <= written_exp;
        end else if (update_hit) begin
          entry_exp_q <= update_exp_q;
        end
      end
    end

    assign format_q[context_index] = entry_format_q;
    assign exp_q[context_index] = entry_exp_q;
  end

  assign read_format = format_q[read_index];
  assign read_exp = exp_q[read_index];

  // formats of the next tile, taken in the cycle after the port accepts its
  // first data beat
  logic [2:0] take_format_q;
  logic       take_clk;

  nbu_clock_gate u_take_gate (
    .clk     (clk),
    .en      (tile_take | ~rst_n),
    .test_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk) begin
    if (!rst_n) begin
      take_format_q <= '0;
    end else begin
      take_format_q <= format_q[take_context];
    end
  end

  // formats and context of the tile in pass one. When pass one takes the
  // first data beat in the cycle that the port takes its formats, the
  // formats come from the table as the port takes them.
  logic [4:0] tile_context_q;
  logic       tile_fmt_dx_q;
  logic [2:0] tile_format;
  logic       tile_clk;

  assign tile_format = tile_take ? format_q[take_context] : take_format_q;

  nbu_clock_gate u_tile_gate (
    .clk     (clk),
    .en      (tile_start | ~rst_n),
    .test_en (scan_en),
    .gclk    (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      tile_context_q <= '0;
      fmt_x <= 1'b0;
      fmt_dy <= 1'b0;
      tile_fmt_dx_q <= 1'b0;
    end else begin
      tile_context_q <= tile_context;
      {tile_fmt_dx_q, fmt_dy, fmt_x} <= tile_format;
    end
  end

  // scale, dx format and context of the tile in pass two
  logic [4:0] pass_context_q;
  logic       pass_clk;

  nbu_clock_gate u_pass_gate (
    .clk     (clk),
    .en      (scale_take | ~rst_n),
    .test_en (scan_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      pass_context_q <= '0;
      scale_exp <= EXP_ONE;
      fmt_dx <= 1'b0;
    end else begin
      pass_context_q <= tile_context_q;
      scale_exp <= exp_q[tile_context_q];
      fmt_dx <= tile_fmt_dx_q;
    end
  end

  // tile-end update: write the amax, read 16 entries as 8 pairs, take the
  // largest and form the next exponent
  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_WRITE,
    UPDATE_READ,
    UPDATE_WAIT,
    UPDATE_FORM,
    UPDATE_STORE
  } update_t;

  update_t     update_q;
  logic [30:0] update_amax_q;
  logic        update_emax_q;
  logic [7:0]  update_used_q;
  logic [2:0]  read_step_q;
  logic [1:0]  wait_q;
  logic [3:0]  pointer_q [32];
  logic [3:0]  entry;
  logic        update_clk;

  assign entry = pointer_q[update_context_q];

  // sweep after reset: every history word to zero
  logic [7:0] sweep_address_q;
  logic       sweep_clk;

  nbu_clock_gate u_sweep_gate (
    .clk     (clk),
    .en      (sweep_busy | ~rst_n),
    .test_en (scan_en),
    .gclk    (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_address_q <= '0;
    end else begin
      sweep_address_q <= sweep_address_q + 8'd1;
      if (sweep_address_q == 8'hFF) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // history: entry e of context c in bank e mod 2 at address 8c + e / 2
  logic [31:0] history_data [2];
  logic [1:0]  history_write;
  logic        history_read;
  logic [7:0]  history_address;
  logic [31:0] history_write_data;

  always_comb begin
    history_write = 2'b00;
    history_read = 1'b0;
    history_address = {update_context_q, read_step_q};
    history_write_data = {1'b0, update_amax_q};
    if (sweep_busy & rst_n) begin
      history_write = 2'b11;
      history_address = sweep_address_q;
      history_write_data = '0;
    end else if (update_q == UPDATE_WRITE) begin
      history_write = entry[0] ? 2'b10 : 2'b01;
      history_address = {update_context_q, entry[3:1]};
    end else if (update_q == UPDATE_READ) begin
      history_read = 1'b1;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_history
    nbu_sram_256x32 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .read       (history_read),
      .write      (history_write[bank]),
      .address    (history_address),
      .write_data (history_write_data),
      .read_data  (history_data[bank])
    );
  end

  // reads return three cycles later; pair maximum, then running maximum
  logic [3:1]  read_return_q;
  logic        pair_valid_q;
  logic [30:0] pair_max_q;
  logic [30:0] history_max_q;
  logic        first_pair_q;
  logic        pair_clk;
  logic        max_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_return_q <= '0;
      pair_valid_q <= 1'b0;
    end else begin
      read_return_q <= {read_return_q[2:1], history_read};
      pair_valid_q <= read_return_q[3];
    end
  end

  nbu_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (read_return_q[3]),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_max_q <= (history_data[1][30:0] > history_data[0][30:0]) ? history_data[1][30:0]
                                                                    : history_data[0][30:0];
  end

  nbu_clock_gate u_max_gate (
    .clk     (clk),
    .en      (pair_valid_q | (update_q == UPDATE_WRITE)),
    .test_en (scan_en),
    .gclk    (max_clk)
  );

  always_ff @(posedge max_clk) begin
    first_pair_q <= update_q == UPDATE_WRITE;
    if (first_pair_q | (pair_max_q > history_max_q)) begin
      history_max_q <= pair_max_q;
    end
  end

  // next exponent: biased e = emax + 254 - h[30:23], less one above 1.75;
  // it cannot fall below 6, so only the upper clamp is needed
  logic [9:0] next_biased;
  logic       history_zero;
  logic       above;

  assign above = history_max_q[22] & history_max_q[21] & (|history_max_q[20:0]);
  assign history_zero = history_max_q == '0;
  assign next_biased = (update_emax_q ? 10'd269 : 10'd262) - {2'b00, history_max_q[30:23]}
                     - 10'(above);

  logic history_nonzero_q;
  logic form_clk;

  nbu_clock_gate u_form_gate (
    .clk     (clk),
    .en      (update_q == UPDATE_FORM),
    .test_en (scan_en),
    .gclk    (form_clk)
  );

  always_ff @(posedge form_clk) begin
    history_nonzero_q <= !history_zero;
    update_exp_q <= (next_biased > 10'd254) ? 8'd254 : next_biased[7:0];
  end

  // update sequence
  nbu_clock_gate u_update_gate (
    .clk     (clk),
    .en      (amax_valid | (update_q != UPDATE_IDLE) | ~rst_n),
    .test_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      update_q <= UPDATE_IDLE;
      read_step_q <= '0;
      wait_q <= '0;
    end else begin
      case (update_q)
        UPDATE_IDLE: begin
          if (amax_valid) begin
            update_q <= UPDATE_WRITE;
          end
        end
        UPDATE_WRITE: begin
          update_q <= UPDATE_READ;
          read_step_q <= '0;
        end
        UPDATE_READ: begin
          read_step_q <= read_step_q + 3'd1;
          if (read_step_q == 3'd7) begin
            update_q <= UPDATE_WAIT;
            wait_q <= 2'd3;
          end
        end
        UPDATE_WAIT: begin
          wait_q <= wait_q - 2'd1;
          if (wait_q == 2'd0) begin
            update_q <= UPDATE_FORM;
          end
        end
        UPDATE_FORM: begin
          update_q <= UPDATE_STORE;
        end
        default: begin
          update_q <= UPDATE_IDLE;
        end
      endcase
    end
  end

  logic capture_clk;

  nbu_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (amax_valid & (update_q == UPDATE_IDLE)),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    update_amax_q <= amax[30:0];
    update_emax_q <= fmt_dx;
    update_used_q <= scale_exp;
    update_context_q <= pass_context_q;
  end

  assign update_write = (update_q == UPDATE_STORE) & history_nonzero_q;

  // write pointers
  logic pointer_clk;

  nbu_clock_gate u_pointer_gate (
    .clk     (clk),
    .en      ((update_q == UPDATE_WRITE) | ~rst_n),
    .test_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        pointer_q[c] <= '0;
      end
    end else begin
      pointer_q[update_context_q] <= entry + 4'd1;
    end
  end

  // status of the last completed tile
  logic last_clk;

  nbu_clock_gate u_last_gate (
    .clk     (clk),
    .en      ((update_q == UPDATE_STORE) | ~rst_n),
    .test_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (!rst_n) begin
      last_context <= '0;
      last_exp <= EXP_ONE;
    end else begin
      last_context <= update_context_q;
      last_exp <= update_used_q;
    end
  end

  assign tile_done = update_q == UPDATE_STORE;

endmodule
