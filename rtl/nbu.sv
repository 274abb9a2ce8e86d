module nbu #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        clk_ctl,
  input  logic        rst_n,
  input  logic        ctl_rst_n,

  // row stream
  input  logic [63:0] row_tdata,
  input  logic [7:0]  row_tuser,
  input  logic        row_tvalid,
  output logic        row_tready,
  input  logic        row_tlast,

  // dx stream
  output logic [31:0] dx_tdata,
  output logic        dx_tvalid,
  input  logic        dx_tready,
  output logic        dx_tlast,

  // dw stream
  output logic [63:0] dw_tdata,
  output logic        dw_tvalid,
  input  logic        dw_tready,
  output logic        dw_tlast,

  // control
  input  logic [11:0] ctl_awaddr,
  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  input  logic [31:0] ctl_wdata,
  input  logic [3:0]  ctl_wstrb,
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  output logic [1:0]  ctl_bresp,
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  input  logic [11:0] ctl_araddr,
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,
  output logic        ctl_rvalid,
  input  logic        ctl_rready,
  output logic        ctl_irq,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int STEP_BITS = (LANES == 1) ? 12 : (LANES == 2) ? 11 : 10;
  localparam int TAG_BITS = STEP_BITS + 4;

  // Depths of the lanes and the row reductions that the sequencer schedules
  // around, which must follow those pipelines if they change. c1 and c2 are
  // valid COEF_DEPTH cycles after the last pass-one step enters the lanes and
  // a pass-two step reads c2 at lane stage 4, so the first pass-two step
  // meets c2 in the cycle it becomes valid. The lanes read mean, rstd and the
  // formats up to stage 4, so the next row starts LANE_HOLD cycles after the
  // last pass-two step. ACC_GAP is the accumulator's read-to-write distance.
  localparam int LANE_SUM_DEPTH = (LANES == 4) ? 4 : (LANES == 2) ? 2 : 0;
  localparam int COEF_DEPTH = 6 + LANE_SUM_DEPTH + 8;
  localparam int C2_STAGE = 4;
  localparam int P2_DELAY = COEF_DEPTH - C2_STAGE - 5;
  localparam int LANE_HOLD = 5;
  localparam int ACC_GAP = 6;
  localparam int DX_SLOTS = 8 * LANES;

  // Five drained words in the dw queue, one more than the read round trip
  // needs, so that a drain read that waits a cycle for a bank write leaves no
  // gap in the dw stream.
  localparam int DW_SLOTS = 5;

  localparam int TAG_FIRST_STEP = STEP_BITS;
  localparam int TAG_LAST_STEP = STEP_BITS + 1;
  localparam int TAG_TILE_FIRST = STEP_BITS + 2;
  localparam int TAG_TILE_LAST = STEP_BITS + 3;

  // reset registers
  logic core_rst_n;
  logic control_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk_ctl) begin
    control_rst_n <= ctl_rst_n;
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // row ingress
  logic        sweep_busy;
  logic        data_valid;
  logic [63:0] data_beat;
  logic        data_take;
  logic        pending_valid;
  logic        pending_last;
  logic        row_start;
  logic [31:0] active_mean;
  logic [31:0] active_rstd;
  logic [4:0]  active_context;
  logic        gamma_guard;
  logic [10:0] gamma_read_count;
  logic        gamma_write;
  logic [9:0]  gamma_write_word;
  logic [63:0] gamma_write_data;
  logic        gamma_write_grant;
  logic        drain_busy;
  logic [11:0] drain_count;
  logic        tile_take;
  logic [4:0]  take_context;

  nbu_row_in #(
    .LANES (LANES)
  ) u_row_in (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .row_tdata         (row_tdata),
    .row_tuser         (row_tuser),
    .row_tvalid        (row_tvalid),
    .row_tready        (row_tready),
    .sweep_busy        (sweep_busy),
    .drain_busy        (drain_busy),
    .drain_count       (drain_count),
    .tile_take         (tile_take),
    .take_context      (take_context),
    .data_valid        (data_valid),
    .data_beat         (data_beat),
    .data_take         (data_take),
    .pending_valid     (pending_valid),
    .pending_last      (pending_last),
    .row_start         (row_start),
    .active_mean       (active_mean),
    .active_rstd       (active_rstd),
    .active_context    (active_context),
    .gamma_guard       (gamma_guard),
    .gamma_read_count  (gamma_read_count),
    .gamma_write       (gamma_write),
    .gamma_write_word  (gamma_write_word),
    .gamma_write_data  (gamma_write_data),
    .gamma_write_grant (gamma_write_grant)
  );

  // sequencer
  logic                 tile_start;
  logic                 scale_take;
  logic                 row_write;
  logic                 row_read;
  logic [9:0]           row_word;
  logic [63:0]          row_write_data;
  logic [63:0]          row_read_data;
  logic                 gamma_read;
  logic [9:0]           gamma_word;
  logic [63:0]          gamma_read_data;
  logic                 step_valid;
  logic                 step_pass;
  logic [TAG_BITS-1:0]  step_tag;
  logic [LANES*8-1:0]   step_x;
  logic [LANES*8-1:0]   step_dy;
  logic [LANES*16-1:0]  step_gamma;
  logic                 dx_beat_sent;

  nbu_seq #(
    .LANES     (LANES),
    .TAG_BITS  (TAG_BITS),
    .ACC_GAP   (ACC_GAP),
    .P2_DELAY  (P2_DELAY),
    .LANE_HOLD (LANE_HOLD),
    .DX_SLOTS  (DX_SLOTS)
  ) u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .data_valid       (data_valid),
    .data_beat        (data_beat),
    .data_take        (data_take),
    .pending_valid    (pending_valid),
    .pending_last     (pending_last),
    .row_start        (row_start),
    .tile_start       (tile_start),
    .scale_take       (scale_take),
    .gamma_guard      (gamma_guard),
    .gamma_read_count (gamma_read_count),
    .row_write        (row_write),
    .row_read         (row_read),
    .row_word         (row_word),
    .row_write_data   (row_write_data),
    .row_read_data    (row_read_data),
    .gamma_read       (gamma_read),
    .gamma_word       (gamma_word),
    .gamma_read_data  (gamma_read_data),
    .step_valid       (step_valid),
    .step_pass        (step_pass),
    .step_tag         (step_tag),
    .step_x           (step_x),
    .step_dy          (step_dy),
    .step_gamma       (step_gamma),
    .dx_beat_sent     (dx_beat_sent),
    .drain_busy       (drain_busy),
    .drain_count      (drain_count)
  );

  // row buffer and gamma store
  nbu_row_buf u_row_buf (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (row_write),
    .read       (row_read),
    .word       (row_word),
    .write_data (row_write_data),
    .read_data  (row_read_data)
  );

  nbu_gamma_buf u_gamma_buf (
    .clk         (clk),
    .scan_en     (scan_en),
    .read        (gamma_read),
    .read_word   (gamma_word),
    .read_data   (gamma_read_data),
    .write       (gamma_write),
    .write_word  (gamma_write_word),
    .write_data  (gamma_write_data),
    .write_grant (gamma_write_grant)
  );

  // scaling unit
  logic        fmt_x;
  logic        fmt_dy;
  logic [7:0]  scale_exp;
  logic        fmt_dx;
  logic        amax_valid;
  logic [31:0] amax;
  logic        tile_done;
  logic [4:0]  last_context;
  logic [7:0]  last_exp;
  logic        table_write;
  logic [4:0]  table_index;
  logic        table_field;
  logic [31:0] table_data;
  logic [4:0]  read_index;
  logic [2:0]  read_format;
  logic [7:0]  read_exp;

  nbu_scale u_scale (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sweep_busy   (sweep_busy),
    .tile_take    (tile_take),
    .take_context (take_context),
    .tile_start   (tile_start),
    .tile_context (active_context),
    .fmt_x        (fmt_x),
    .fmt_dy       (fmt_dy),
    .scale_take   (scale_take),
    .scale_exp    (scale_exp),
    .fmt_dx       (fmt_dx),
    .amax_valid   (amax_valid),
    .amax         (amax),
    .tile_done    (tile_done),
    .last_context (last_context),
    .last_exp     (last_exp),
    .table_write  (table_write),
    .table_index  (table_index),
    .table_field  (table_field),
    .table_data   (table_data),
    .read_index   (read_index),
    .read_format  (read_format),
    .read_exp     (read_exp)
  );

  // lanes: lane l takes element s * LANES + l of step s
  logic [31:0]         c1;
  logic [31:0]         c2;
  logic [LANES-1:0]    p1_valid;
  logic [TAG_BITS-1:0] p1_tag [LANES];
  logic [LANES*32-1:0] p1_g;
  logic [LANES*32-1:0] p1_gx;
  logic [LANES*32-1:0] p1_pw;
  logic [LANES*32-1:0] p1_df;
  logic [LANES-1:0]    p2_valid;
  logic [TAG_BITS-1:0] p2_tag [LANES];
  logic [LANES*32-1:0] p2_dx;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nbu_lane #(
      .TAG_BITS (TAG_BITS)
    ) u_lane (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .in_valid (step_valid),
      .in_pass  (step_pass),
      .in_tag   (step_tag),
      .in_x     (step_x[8*lane +: 8]),
      .in_dy    (step_dy[8*lane +: 8]),
      .in_gamma (step_gamma[16*lane +: 16]),
      .fmt_x    (fmt_x),
      .fmt_dy   (fmt_dy),
      .mean     (active_mean),
      .rstd     (active_rstd),
      .c1       (c1),
      .c2       (c2),
      .p1_valid (p1_valid[lane]),
      .p1_tag   (p1_tag[lane]),
      .p1_g     (p1_g[32*lane +: 32]),
      .p1_gx    (p1_gx[32*lane +: 32]),
      .p1_pw    (p1_pw[32*lane +: 32]),
      .p1_df    (p1_df[32*lane +: 32]),
      .p2_valid (p2_valid[lane]),
      .p2_tag   (p2_tag[lane]),
      .p2_dx    (p2_dx[32*lane +: 32])
    );
  end

  // row reductions
  logic coef_valid;

  nbu_row_reduce #(
    .LANES (LANES)
  ) u_row_reduce (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (p1_valid[0]),
    .in_first   (p1_tag[0][TAG_FIRST_STEP]),
    .in_last    (p1_tag[0][TAG_LAST_STEP]),
    .in_parity  (p1_tag[0][0]),
    .in_g       (p1_g),
    .in_gx      (p1_gx),
    .rstd       (active_rstd),
    .coef_valid (coef_valid),
    .c1         (c1),
    .c2         (c2)
  );

  // quantizer
  logic                quant_valid;
  logic [TAG_BITS-1:0] quant_tag;
  logic [LANES*8-1:0]  quant_q;
  logic                sat_pulse;

  nbu_quant #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS)
  ) u_quant (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (p2_valid[0]),
    .in_tag        (p2_tag[0]),
    .in_dx         (p2_dx),
    .in_tile_last  (p2_tag[0][TAG_TILE_LAST] & p2_tag[0][TAG_LAST_STEP]),
    .scale_exp     (scale_exp),
    .fmt_dx        (fmt_dx),
    .out_valid     (quant_valid),
    .out_tag       (quant_tag),
    .out_q         (quant_q),
    .sat_pulse     (sat_pulse),
    .amax_valid    (amax_valid),
    .amax          (amax)
  );

  // gradient accumulator and dw output
  logic         word_valid;
  logic [127:0] word;
  logic         word_last;
  logic         slot_free;

  nbu_grad_acc #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS),
    .DW_SLOTS (DW_SLOTS)
  ) u_grad_acc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (p1_valid[0]),
    .in_tag      (p1_tag[0]),
    .in_pw       (p1_pw),
    .in_df       (p1_df),
    .drain_busy  (drain_busy),
    .drain_count (drain_count),
    .word_valid  (word_valid),
    .word        (word),
    .word_last   (word_last),
    .slot_free   (slot_free)
  );

  nbu_dw_out #(
    .SLOTS (DW_SLOTS)
  ) u_dw_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word       (word),
    .word_last  (word_last),
    .slot_free  (slot_free),
    .dw_tdata   (dw_tdata),
    .dw_tvalid  (dw_tvalid),
    .dw_tready  (dw_tready),
    .dw_tlast   (dw_tlast)
  );

  // dx output
  nbu_dx_out #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS),
    .SLOTS    (DX_SLOTS)
  ) u_dx_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (quant_valid),
    .in_tag    (quant_tag),
    .in_q      (quant_q),
    .beat_sent (dx_beat_sent),
    .dx_tdata  (dx_tdata),
    .dx_tvalid (dx_tvalid),
    .dx_tready (dx_tready),
    .dx_tlast  (dx_tlast)
  );

  // control registers
  nbu_ctl_regs #(
    .LANES (LANES)
  ) u_ctl_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clk_ctl      (clk_ctl),
    .ctl_rst_n    (control_rst_n),
    .scan_en      (scan_en),
    .ctl_awaddr   (ctl_awaddr),
    .ctl_awvalid  (ctl_awvalid),
    .ctl_awready  (ctl_awready),
    .ctl_wdata    (ctl_wdata),
    .ctl_wvalid   (ctl_wvalid),
    .ctl_wready   (ctl_wready),
    .ctl_bresp    (ctl_bresp),
    .ctl_bvalid   (ctl_bvalid),
    .ctl_bready   (ctl_bready),
    .ctl_araddr   (ctl_araddr),
    .ctl_arvalid  (ctl_arvalid),
    .ctl_arready  (ctl_arready),
    .ctl_rdata    (ctl_rdata),
    .ctl_rresp    (ctl_rresp),
    .ctl_rvalid   (ctl_rvalid),
    .ctl_rready   (ctl_rready),
    .ctl_irq      (ctl_irq),
    .tile_done    (tile_done),
    .saturated    (sat_pulse),
    .last_context (last_context),
    .last_exp     (last_exp),
    .table_write  (table_write),
    .table_index  (table_index),
    .table_field  (table_field),
    .table_data   (table_data),
    .read_index   (read_index),
    .read_format  (read_format),
    .read_exp     (read_exp)
  );

endmodule
