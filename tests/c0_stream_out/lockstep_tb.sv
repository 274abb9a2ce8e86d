// one side of a stream: the beats due in order, and the port rules
class stream_side;
  string       name;
  logic [64:0] beats [$];
  longint      due_at [$];
  int          errors = 0;
  int          transfers = 0;
  int          back_to_back = 0;
  int          longest_run = 0;
  int          run = 0;
  int          stalls = 0;
  int          dropped = 0;
  bit          prev_live = 0;
  bit          prev_valid = 0;
  bit          prev_ready = 0;
  logic [63:0] prev_data = '0;
  bit          prev_last = 0;

  function new(string name);
    this.name = name;
  endfunction

  function void fail(string text, longint cycle);
    errors++;
    if (errors <= 5) $display("mismatch %s cycle %0d: %s", name, cycle, text);
  endfunction

  // a beat that the port must offer by the cycle after cycle due, once the
  // beats before it have left
  function void expect_beat(logic [63:0] data, bit last, longint due);
    beats.push_back({last, data});
    due_at.push_back(due);
  endfunction

  function int pending();
    return beats.size();
  endfunction

  function void sample(bit live, bit valid, bit ready, logic [63:0] data, bit last, longint cycle);
    if (!live) begin
      if (valid) fail("valid high in reset", cycle);
      dropped += beats.size();
      beats.delete();
      due_at.delete();
      prev_live = 0;
      run = 0;
      return;
    end
    if (prev_live && prev_valid && !prev_ready) begin
      if (!valid) begin
        fail("valid dropped without a transfer", cycle);
      end else if ({last, data} != {prev_last, prev_data}) begin
        fail($sformatf("beat %h %b changed to %h %b before its transfer", prev_data, prev_last, data, last), cycle);
      end
    end
    if (prev_live && (!prev_valid || prev_ready) && !valid && beats.size() > 0 && due_at[0] < cycle) begin
      fail($sformatf("no beat offered, %0d due since cycle %0d", beats.size(), due_at[0]), cycle);
    end
    if (valid && ready) begin
      if (beats.size() == 0) begin
        fail($sformatf("beat %h %b sent, none due", data, last), cycle);
      end else begin
        if (beats[0] != {last, data}) begin
          fail($sformatf("beat %h %b sent, %h %b due", data, last, beats[0][63:0], beats[0][64]), cycle);
        end
        void'(beats.pop_front());
        void'(due_at.pop_front());
      end
      transfers++;
      if (prev_live && prev_valid && prev_ready) back_to_back++;
      run++;
      if (run > longest_run) longest_run = run;
    end else begin
      run = 0;
    end
    if (valid && !ready) stalls++;
    prev_live = 1;
    prev_valid = valid;
    prev_ready = ready;
    prev_data = data;
    prev_last = last;
  endfunction
endclass

// ready patterns: high, toggling, random, long stalls, mostly high, mostly
// low and short bursts
class ready_pattern;
  int mode = 0;
  int left = 0;
  bit level = 1;

  function void choose();
    mode = $urandom % 7;
    left = 0;
    level = 1;
  endfunction

  function bit next();
    case (mode)
      0: level = 1;
      1: level = !level;
      2: level = $urandom % 2;
      3: begin
        if (left == 0) begin
          level = !level;
          left = level ? 1 + $urandom % 30 : 20 + $urandom % 400;
        end
        left--;
      end
      4: level = ($urandom % 16) != 0;
      5: level = ($urandom % 8) == 0;
      default: begin
        if (left == 0) begin
          level = !level;
          left = 1 + $urandom % 6;
        end
        left--;
      end
    endcase
    return level;
  endfunction
endclass

// phases of a pair: ready modes each side, or one ready for both from a
// reset on, and drains with the source stopped and both readies high
class pair_control;
  ready_pattern side_a0 = new();
  ready_pattern side_c0 = new();
  bit shared = 0;
  int left = 0;
  int gap = 0;
  int drain_left = 0;
  int drains = 0;
  int shared_cycles = 0;
  int mid_resets = 0;

  function void reset();
    shared = ($urandom % 3) == 0;
    drain_left = 0;
    left = 0;
  endfunction

  // the next phase, at the end of the last
  function void step(bit finishing);
    if (finishing) begin
      drain_left = 1;
      side_a0.mode = 0;
      side_c0.mode = 0;
      return;
    end
    if (drain_left > 0) begin
      drain_left--;
      return;
    end
    if (left > 0) begin
      left--;
      return;
    end
    if ($urandom % 4 == 0) begin
      drain_left = 100;
      side_a0.mode = 0;
      side_c0.mode = 0;
      return;
    end
    side_a0.choose();
    side_c0.choose();
    if (shared) side_c0.mode = side_a0.mode;
    case ($urandom % 5)
      0, 1: gap = 0;
      2: gap = 2;
      3: gap = 4;
      default: gap = 7;
    endcase
    left = 50 + $urandom % 2000;
  endfunction

  function bit draining();
    return drain_left > 0;
  endfunction

  function bit source_idle();
    return drain_left > 0 || ($urandom % 8) < gap;
  endfunction
endclass

module dw_pair (
  input  logic clk,
  input  logic rst_n,
  input  logic finishing,
  input  longint cycle
);
  localparam int SLOTS = 5;

  logic         word_valid = 0;
  logic [127:0] word = '0;
  logic         word_last = 0;
  logic         free_a0, free_c0;
  logic [63:0]  data_a0, data_c0;
  logic         valid_a0, valid_c0, last_a0, last_c0;
  logic         ready_a0 = 0, ready_c0 = 0;

  nbu_dw_out_a0 #(.SLOTS(SLOTS)) u_a0 (.clk, .rst_n, .scan_en(1'b0), .word_valid, .word, .word_last,
    .slot_free(free_a0), .dw_tdata(data_a0), .dw_tvalid(valid_a0), .dw_tready(ready_a0), .dw_tlast(last_a0));
  nbu_dw_out #(.SLOTS(SLOTS)) u_c0 (.clk, .rst_n, .scan_en(1'b0), .word_valid, .word, .word_last,
    .slot_free(free_c0), .dw_tdata(data_c0), .dw_tvalid(valid_c0), .dw_tready(ready_c0), .dw_tlast(last_c0));

  stream_side side_a0 = new("dw A0");
  stream_side side_c0 = new("dw C0");
  pair_control control = new();
  int credit_a0 = SLOTS;
  int credit_c0 = SLOTS;
  int errors = 0;
  bit seen_live = 0;
  bit seen_word = 0;
  bit seen_free_a0 = 0;
  bit seen_free_c0 = 0;

  // source and readies, driven after the edge from the values seen in the
  // cycle before it, since the gated clocks lag the edge by a delta
  always @(posedge clk) begin
    bit shared_ready;
    #1;
    if (!seen_live) begin
      credit_a0 = SLOTS;
      credit_c0 = SLOTS;
      control.reset();
    end else begin
      credit_a0 = credit_a0 - int'(seen_word) + int'(seen_free_a0);
      credit_c0 = credit_c0 - int'(seen_word) + int'(seen_free_c0);
    end
    if (credit_a0 < 0 || credit_a0 > SLOTS || credit_c0 < 0 || credit_c0 > SLOTS) begin
      errors++;
      $display("mismatch dw cycle %0d: credit %0d %0d out of range", cycle, credit_a0, credit_c0);
    end
    control.step(finishing);
    if (credit_a0 > 0 && credit_c0 > 0 && !control.source_idle()) begin
      word_valid = 1;
      word = {$urandom, $urandom, $urandom, $urandom};
      word_last = ($urandom % 8) == 0;
    end else begin
      word_valid = 0;
    end
    shared_ready = control.side_a0.next();
    ready_a0 = control.draining() ? 1'b1 : shared_ready;
    ready_c0 = control.draining() ? 1'b1 : control.shared ? shared_ready : control.side_c0.next();
  end

  // a reset clears the output registers of both, data included
  logic reset_edge = 1'b0;
  always @(posedge clk) reset_edge <= !rst_n;

  always @(negedge clk) begin
    if (reset_edge && {last_a0, data_a0} !== {last_c0, data_c0}) begin
      errors++;
      if (errors <= 5) $display("mismatch %m cycle %0d: in reset, data %h %b and %h %b", cycle, data_a0, last_a0,
        data_c0, last_c0);
    end
  end

  // checks
  always @(negedge clk) begin
    seen_live = rst_n;
    seen_word = word_valid;
    seen_free_a0 = free_a0;
    seen_free_c0 = free_c0;
    if (!rst_n && (side_a0.pending() > 0 || side_c0.pending() > 0) && side_a0.prev_live) control.mid_resets++;
    if (rst_n && control.drain_left == 1 && !finishing) begin
      control.drains++;
      if (side_a0.pending() > 0 || side_c0.pending() > 0) begin
        errors++;
        $display("mismatch dw cycle %0d: %0d and %0d beats left after a drain", cycle, side_a0.pending(), side_c0.pending());
      end
    end
    side_a0.sample(rst_n, valid_a0, ready_a0, data_a0, last_a0, cycle);
    side_c0.sample(rst_n, valid_c0, ready_c0, data_c0, last_c0, cycle);
    if (rst_n && control.shared) begin
      control.shared_cycles++;
      if (valid_a0 !== valid_c0 || (valid_a0 && {last_a0, data_a0} !== {last_c0, data_c0})) begin
        errors++;
        if (errors <= 5) $display("mismatch dw cycle %0d: one ready, ports differ: %b %h %b and %b %h %b", cycle,
          valid_a0, data_a0, last_a0, valid_c0, data_c0, last_c0);
      end
    end
    if (rst_n && word_valid) begin
      side_a0.expect_beat(word[63:0], 1'b0, cycle + 1);
      side_a0.expect_beat(word[127:64], word_last, cycle + 1);
      side_c0.expect_beat(word[63:0], 1'b0, cycle + 1);
      side_c0.expect_beat(word[127:64], word_last, cycle + 1);
    end
  end
endmodule

module dx_pair #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic finishing,
  input  longint cycle
);
  localparam int SLOTS = 8 * LANES;
  localparam int STEP_BITS = (LANES == 1) ? 12 : (LANES == 2) ? 11 : 10;
  localparam int TAG_BITS = STEP_BITS + 4;
  localparam int STEPS = 4 / LANES;

  logic                in_valid = 0;
  logic [TAG_BITS-1:0] in_tag = '0;
  logic [LANES*8-1:0]  in_q = '0;
  logic                sent_a0, sent_c0;
  logic [31:0]         data_a0, data_c0;
  logic                valid_a0, valid_c0, last_a0, last_c0;
  logic                ready_a0 = 0, ready_c0 = 0;

  nbu_dx_out_a0 #(.LANES(LANES), .TAG_BITS(TAG_BITS), .SLOTS(SLOTS)) u_a0 (.clk, .rst_n, .scan_en(1'b0),
    .in_valid, .in_tag, .in_q, .beat_sent(sent_a0), .dx_tdata(data_a0), .dx_tvalid(valid_a0), .dx_tready(ready_a0),
    .dx_tlast(last_a0));
  nbu_dx_out #(.LANES(LANES), .TAG_BITS(TAG_BITS), .SLOTS(SLOTS)) u_c0 (.clk, .rst_n, .scan_en(1'b0),
    .in_valid, .in_tag, .in_q, .beat_sent(sent_c0), .dx_tdata(data_c0), .dx_tvalid(valid_c0), .dx_tready(ready_c0),
    .dx_tlast(last_c0));

  stream_side side_a0 = new($sformatf("dx%0d A0", LANES));
  stream_side side_c0 = new($sformatf("dx%0d C0", LANES));
  pair_control control = new();
  int credit_a0 = SLOTS;
  int credit_c0 = SLOTS;
  int step = 0;
  bit taken = 0;
  logic [31:0] beat = '0;
  int errors = 0;
  bit seen_live = 0;
  bit seen_sent_a0 = 0;
  bit seen_sent_c0 = 0;

  // source and readies, driven after the edge as in dw_pair; a beat takes its
  // credit with its first step, as the sequencer does at issue
  always @(posedge clk) begin
    bit shared_ready;
    #1;
    if (!seen_live) begin
      credit_a0 = SLOTS;
      credit_c0 = SLOTS;
      step = 0;
      control.reset();
    end else begin
      credit_a0 = credit_a0 - int'(taken) + int'(seen_sent_a0);
      credit_c0 = credit_c0 - int'(taken) + int'(seen_sent_c0);
    end
    if (credit_a0 < 0 || credit_a0 > SLOTS || credit_c0 < 0 || credit_c0 > SLOTS) begin
      errors++;
      $display("mismatch dx%0d cycle %0d: credit %0d %0d out of range", LANES, cycle, credit_a0, credit_c0);
    end
    control.step(finishing);
    taken = 0;
    if ((step > 0 || (credit_a0 > 0 && credit_c0 > 0)) && !control.source_idle()) begin
      logic [TAG_BITS-1:0] tag;
      tag = TAG_BITS'($urandom);
      if (LANES == 2) tag[0] = step[0];
      if (LANES == 1) tag[1:0] = step[1:0];
      taken = step == 0;
      in_valid = 1;
      in_tag = tag;
      in_q = (LANES * 8)'($urandom);
      step = (step + 1) % STEPS;
    end else begin
      in_valid = 0;
    end
    shared_ready = control.side_a0.next();
    ready_a0 = control.draining() ? 1'b1 : shared_ready;
    ready_c0 = control.draining() ? 1'b1 : control.shared ? shared_ready : control.side_c0.next();
  end

  // a reset clears the output registers of both, data included
  logic reset_edge = 1'b0;
  always @(posedge clk) reset_edge <= !rst_n;

  always @(negedge clk) begin
    if (reset_edge && {last_a0, data_a0} !== {last_c0, data_c0}) begin
      errors++;
      if (errors <= 5) $display("mismatch %m cycle %0d: in reset, data %h %b and %h %b", cycle, data_a0, last_a0,
        data_c0, last_c0);
    end
  end

  // checks
  always @(negedge clk) begin
    int index;
    seen_live = rst_n;
    seen_sent_a0 = sent_a0;
    seen_sent_c0 = sent_c0;
    if (!rst_n && (side_a0.pending() > 0 || side_c0.pending() > 0) && side_a0.prev_live) control.mid_resets++;
    if (rst_n && control.drain_left == 1 && !finishing) begin
      control.drains++;
      if (side_a0.pending() > 0 || side_c0.pending() > 0) begin
        errors++;
        $display("mismatch dx%0d cycle %0d: %0d and %0d beats left after a drain", LANES, cycle, side_a0.pending(),
          side_c0.pending());
      end
    end
    side_a0.sample(rst_n, valid_a0, ready_a0, data_a0, last_a0, cycle);
    side_c0.sample(rst_n, valid_c0, ready_c0, data_c0, last_c0, cycle);
    if (rst_n && control.shared) begin
      control.shared_cycles++;
      if (valid_a0 !== valid_c0 || (valid_a0 && {last_a0, data_a0} !== {last_c0, data_c0})) begin
        errors++;
        if (errors <= 5) $display("mismatch dx%0d cycle %0d: one ready, ports differ: %b %h %b and %b %h %b", LANES,
          cycle, valid_a0, data_a0, last_a0, valid_c0, data_c0, last_c0);
      end
    end
    if (rst_n && in_valid) begin
      index = (LANES == 4) ? 0 : (LANES == 2) ? int'(in_tag[0]) : int'(in_tag[1:0]);
      beat[8 * LANES * index +: 8 * LANES] = in_q;
      if (index == STEPS - 1) begin
        side_a0.expect_beat({32'd0, beat}, in_tag[STEP_BITS+1], cycle);
        side_c0.expect_beat({32'd0, beat}, in_tag[STEP_BITS+1], cycle);
      end
    end
  end
endmodule

// a gate enable that moves while only the readies move
package probe_pkg;
  bit watch = 0;
  int c0_moves = 0;
  int a0_moves = 0;
endpackage

module gate_probe (
  input logic en
);
  bit on_c0;

  initial begin
    string path = $sformatf("%m");
    on_c0 = 0;
    for (int k = 0; k + 6 <= path.len(); k++) begin
      if (path.substr(k, k + 5) == ".u_c0.") on_c0 = 1;
    end
  end

  always @(en) begin
    if (probe_pkg::watch) begin
      if (on_c0) begin
        probe_pkg::c0_moves++;
        if (probe_pkg::c0_moves <= 5) $display("mismatch %m: clock gate enable follows the ready");
      end else begin
        probe_pkg::a0_moves++;
      end
    end
  end
endmodule

bind nbu_clock_gate gate_probe u_probe (.en(en));

module lockstep_tb;
  localparam longint CYCLES = 300000;

  logic   clk = 0;
  logic   rst_n = 0;
  logic   finishing = 0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  dw_pair u_dw (.clk, .rst_n, .finishing, .cycle);
  dx_pair #(.LANES(2)) u_dx (.clk, .rst_n, .finishing, .cycle);
  dx_pair #(.LANES(4)) u_dx4 (.clk, .rst_n, .finishing, .cycle);
  dx_pair #(.LANES(1)) u_dx1 (.clk, .rst_n, .finishing, .cycle);

  // one side's figures
  function automatic string figures(stream_side side);
    return $sformatf("%0d beats (%0d back to back, longest run %0d, %0d stalled cycles, %0d dropped by reset)",
      side.transfers, side.back_to_back, side.longest_run, side.stalls, side.dropped);
  endfunction

  function automatic int pair_errors(stream_side a0, stream_side c0, int own, string name);
    int errors = a0.errors + c0.errors + own;
    if (a0.pending() > 0 || c0.pending() > 0) begin
      $display("mismatch %s: %0d and %0d beats never sent", name, a0.pending(), c0.pending());
      errors++;
    end
    return errors;
  endfunction

  // a pair must have seen every case it is there for
  function automatic int missing(stream_side a0, stream_side c0, pair_control control, bit full_rate, string name);
    int count = 0;
    if (c0.transfers == 0 || a0.transfers == 0) count++;
    if (c0.stalls == 0 || c0.dropped == 0) count++;
    if (control.drains == 0 || control.shared_cycles == 0 || control.mid_resets == 0) count++;
    if (full_rate && c0.longest_run < 100) count++;
    if (count > 0) $display("coverage %s: a case was not reached", name);
    return count;
  endfunction

  // every cycle, both readies of every side to 0, 1 and 0 and back, with the
  // state held; on C0 no gate enable may move, on A0 some must
  always @(negedge clk) begin
    bit [7:0] ready;
    #1;
    ready = {u_dw.ready_a0, u_dw.ready_c0, u_dx.ready_a0, u_dx.ready_c0, u_dx4.ready_a0, u_dx4.ready_c0,
      u_dx1.ready_a0, u_dx1.ready_c0};
    {u_dw.ready_a0, u_dw.ready_c0, u_dx.ready_a0, u_dx.ready_c0} = '0;
    {u_dx4.ready_a0, u_dx4.ready_c0, u_dx1.ready_a0, u_dx1.ready_c0} = '0;
    #1;
    probe_pkg::watch = 1;
    {u_dw.ready_a0, u_dw.ready_c0, u_dx.ready_a0, u_dx.ready_c0} = '1;
    {u_dx4.ready_a0, u_dx4.ready_c0, u_dx1.ready_a0, u_dx1.ready_c0} = '1;
    #1;
    {u_dw.ready_a0, u_dw.ready_c0, u_dx.ready_a0, u_dx.ready_c0} = '0;
    {u_dx4.ready_a0, u_dx4.ready_c0, u_dx1.ready_a0, u_dx1.ready_c0} = '0;
    #1;
    probe_pkg::watch = 0;
    {u_dw.ready_a0, u_dw.ready_c0, u_dx.ready_a0, u_dx.ready_c0} = ready[7:4];
    {u_dx4.ready_a0, u_dx4.ready_c0, u_dx1.ready_a0, u_dx1.ready_c0} = ready[3:0];
  end

  initial begin
    int errors;
    int gaps;
    int resets = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
    while (cycle < CYCLES) begin
      repeat (200 + $urandom % 6000) @(posedge clk);
      #1 rst_n = 0;
      repeat (1 + $urandom % 3) @(posedge clk);
      #1 rst_n = 1;
      resets++;
    end
    finishing = 1;
    repeat (300) @(posedge clk);
    @(negedge clk);
    errors = pair_errors(u_dw.side_a0, u_dw.side_c0, u_dw.errors, "dw")
      + pair_errors(u_dx.side_a0, u_dx.side_c0, u_dx.errors, "dx2")
      + pair_errors(u_dx4.side_a0, u_dx4.side_c0, u_dx4.errors, "dx4")
      + pair_errors(u_dx1.side_a0, u_dx1.side_c0, u_dx1.errors, "dx1");
    gaps = missing(u_dw.side_a0, u_dw.side_c0, u_dw.control, 1, "dw")
      + missing(u_dx.side_a0, u_dx.side_c0, u_dx.control, 0, "dx2")
      + missing(u_dx4.side_a0, u_dx4.side_c0, u_dx4.control, 1, "dx4")
      + missing(u_dx1.side_a0, u_dx1.side_c0, u_dx1.control, 0, "dx1");
    $display("dw  A0 %s", figures(u_dw.side_a0));
    $display("dw  C0 %s", figures(u_dw.side_c0));
    $display("dx2 A0 %s", figures(u_dx.side_a0));
    $display("dx2 C0 %s", figures(u_dx.side_c0));
    $display("dx4 A0 %s", figures(u_dx4.side_a0));
    $display("dx4 C0 %s", figures(u_dx4.side_c0));
    $display("dx1 A0 %s", figures(u_dx1.side_a0));
    $display("dx1 C0 %s", figures(u_dx1.side_c0));
    $display("dw  %0d drains, %0d cycles on one ready, %0d resets in mid-stream", u_dw.control.drains,
      u_dw.control.shared_cycles, u_dw.control.mid_resets);
    $display("dx2 %0d drains, %0d cycles on one ready, %0d resets in mid-stream", u_dx.control.drains,
      u_dx.control.shared_cycles, u_dx.control.mid_resets);
    $display("dx4 %0d drains, %0d cycles on one ready, %0d resets in mid-stream", u_dx4.control.drains,
      u_dx4.control.shared_cycles, u_dx4.control.mid_resets);
    $display("dx1 %0d drains, %0d cycles on one ready, %0d resets in mid-stream", u_dx1.control.drains,
      u_dx1.control.shared_cycles, u_dx1.control.mid_resets);
    $display("gate enables moved by a ready: %0d on C0, %0d on A0", probe_pkg::c0_moves, probe_pkg::a0_moves);
    errors += probe_pkg::c0_moves;
    if (probe_pkg::a0_moves == 0) gaps++;
    if (errors == 0 && gaps == 0) begin
      $display("STREAM OUT LOCKSTEP: PASS %0d cycles, %0d resets, dw %0d beats, dx %0d beats (LANES = 2), %0d and %0d (LANES = 4 and 1), each side in order",
        cycle, resets, u_dw.side_c0.transfers, u_dx.side_c0.transfers, u_dx4.side_c0.transfers, u_dx1.side_c0.transfers);
    end else if (errors == 0) begin
      $display("STREAM OUT LOCKSTEP: FAIL cannot run: %0d cases not reached", gaps);
    end else begin
      $display("STREAM OUT LOCKSTEP: FAIL %0d errors in %0d cycles", errors, cycle);
    end
    $finish;
  end
endmodule
