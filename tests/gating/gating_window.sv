module gating_window (
  input logic clk,
  input logic clk_ctl,
  input logic rst_n,
  input logic ctl_rst_n,
  input logic core_rst_n,
  input logic control_rst_n,
  input logic row_tvalid,
  input logic row_tready,
  input logic dx_tvalid,
  input logic dx_tready,
  input logic dw_tvalid,
  input logic dw_tready,
  input logic ctl_awvalid,
  input logic ctl_awready,
  input logic ctl_wvalid,
  input logic ctl_wready,
  input logic ctl_bvalid,
  input logic ctl_bready,
  input logic ctl_arvalid,
  input logic ctl_arready,
  input logic ctl_rvalid,
  input logic ctl_rready
);

  import hier_names_pkg::*;
  import gating_pkg::*;

  // Reset terms hold gates open for a few edges after both resets end. The
  // block counts as quiet MARGIN edges after the last port activity, which is
  // longer than any work that a beat or a register access leaves behind.
  localparam int SETTLE = 4;
  localparam int MARGIN = 64;

  int settle = SETTLE;
  int writes_open = 0;
  int reads_open = 0;
  int unsigned quiet_run = 0;
  bit first_row_seen = 1'b0;

  // Every signal is sampled at the falling clk edge, between the bench's
  // drive and the next rising edge, and classifies the rising edge to come.
  always @(negedge clk) begin
    bit resetting;
    bit ctl_edge;
    bit row_beat;
    bit stream_beat;
    bit busy;

    resetting = !(rst_n === 1'b1 && core_rst_n === 1'b1 && ctl_rst_n === 1'b1 && control_rst_n === 1'b1);
    if (resetting)
      settle = SETTLE;
    else if (settle > 0)
      settle--;
    in_reset = resetting || settle > 0;

    // clk_ctl rises with the clk edges at which it was low
    ctl_edge = clk_ctl === 1'b0;
    if (in_reset) begin
      writes_open = 0;
      reads_open = 0;
    end else if (ctl_edge) begin
      writes_open += int'(ctl_awvalid === 1'b1 && ctl_awready === 1'b1);
      writes_open -= int'(ctl_bvalid === 1'b1 && ctl_bready === 1'b1);
      reads_open += int'(ctl_arvalid === 1'b1 && ctl_arready === 1'b1);
      reads_open -= int'(ctl_rvalid === 1'b1 && ctl_rready === 1'b1);
    end

    row_beat = row_tvalid === 1'b1 && row_tready === 1'b1;
    stream_beat = row_beat || (dx_tvalid === 1'b1 && dx_tready === 1'b1) || (dw_tvalid === 1'b1 && dw_tready === 1'b1);
    busy = in_reset || row_tvalid !== 1'b0 || dx_tvalid !== 1'b0 || dw_tvalid !== 1'b0
         || ctl_awvalid !== 1'b0 || ctl_wvalid !== 1'b0 || ctl_bvalid !== 1'b0
         || ctl_arvalid !== 1'b0 || ctl_rvalid !== 1'b0 || writes_open != 0 || reads_open != 0;

    // before the first row
    if (in_reset)
      first_row_seen = 1'b0;
    if (row_beat)
      first_row_seen = 1'b1;
    before_first_row = !in_reset && !first_row_seen;
    if (before_first_row)
      start_edges++;

    // quiet after the last stream beat
    if (stream_beat) begin
      stretch++;
      end_edges = 0;
    end
    quiet_run = busy ? 0 : quiet_run + 1;
    quiet = quiet_run > MARGIN && stretch > 0;
    if (quiet)
      end_edges++;
  end

  // report
  localparam int MIN_WINDOW = 100;
  localparam int MAX_LISTED = 6;

  function automatic bit listed(input string name, input string names [], ref int unsigned hits []);
    for (int i = 0; i < names.size(); i++) begin
      if (shape(name) == names[i]) begin
        hits[i]++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  final begin
    string prefix;
    string name;
    string faults;
    string line;
    string unjudged [$];
    string missed [$];
    int unsigned open_hits [];
    int unsigned early_hits [];
    int unsigned memory_hits [];
    bit memory_gated;
    int unsigned end_judged;
    int unsigned start_judged;
    int unsigned idle_open;
    int unsigned gated_at_end;
    int unsigned clock_at_end;
    bit open_gate;
    bit early_gate;

    prefix = {parent($sformatf("%m")), "."};
    open_hits = new[open_while_idle.size()];
    early_hits = new[busy_before_first_row.size()];
    memory_hits = new[memory_busy_before_first_row.size()];
    memory_gated = 1'b0;
    for (int i = 0; i < gate_path.size(); i++) begin
      name = gate_path[i];
      if (name.len() > memory_gate.len()
          && name.substr(name.len() - memory_gate.len(), name.len() - 1) == memory_gate)
        memory_gated = 1'b1;
    end
    end_judged = 0;
    start_judged = 0;
    idle_open = 0;

    if (gate_path.size() == 0)
      unjudged.push_back("no clock gate was bound");
    if (start_edges < MIN_WINDOW)
      unjudged.push_back($sformatf("%0d edges before the first row", start_edges));
    if (end_edges < MIN_WINDOW)
      unjudged.push_back($sformatf("%0d quiet edges after the last beat", end_edges));

    for (int i = 0; i < gate_path.size(); i++) begin
      name = gate_path[i].substr(prefix.len(), gate_path[i].len() - 1);
      open_gate = listed(name, open_while_idle, open_hits);
      early_gate = listed(name, busy_before_first_row, early_hits);
      if (memory_gated && listed(name, memory_busy_before_first_row, memory_hits))
        early_gate = 1'b1;
      gated_at_end = (end_stretch[i] == stretch) ? end_gated[i] : 0;
      clock_at_end = (end_stretch[i] == stretch) ? end_clock[i] : 0;
      faults = "";
      if (open_gate) begin
        idle_open++;
      end else begin
        end_judged++;
        if (clock_at_end == 0)
          unjudged.push_back($sformatf("%s saw no clock edge after the last beat", name));
        if (gated_at_end > 0)
          faults = $sformatf("%s, %0d of %0d edges after the last beat", faults, gated_at_end, clock_at_end);
        if (!early_gate) begin
          start_judged++;
          if (start_gated[i] > 0)
            faults = $sformatf("%s, %0d of %0d edges before the first row", faults, start_gated[i], start_clock[i]);
        end
      end
      if (clock_edges[i] > 0 && gated_edges[i] == clock_edges[i])
        faults = $sformatf("%s, open on all %0d edges", faults, clock_edges[i]);
      if (faults != "")
        missed.push_back($sformatf("%s (%s)", name, faults.substr(2, faults.len() - 1)));
    end

    foreach (open_hits[i])
      if (open_hits[i] == 0)
        unjudged.push_back($sformatf("no gate %s", open_while_idle[i]));
    foreach (early_hits[i])
      if (early_hits[i] == 0)
        unjudged.push_back($sformatf("no gate %s", busy_before_first_row[i]));
    foreach (memory_hits[i])
      if (memory_gated && memory_hits[i] == 0)
        unjudged.push_back($sformatf("no gate %s", memory_busy_before_first_row[i]));

    if (unjudged.size() > 0) begin
      line = "GATING FAIL: cannot judge:";
      foreach (unjudged[i])
        if (i < MAX_LISTED)
          line = {line, (i == 0) ? " " : ", ", unjudged[i]};
    end else if (missed.size() > 0) begin
      line = $sformatf("GATING FAIL: %0d of %0d gates pass edges where they should be closed:", missed.size(),
                       gate_path.size());
      foreach (missed[i])
        if (i < MAX_LISTED)
          line = {line, (i == 0) ? " " : ", ", missed[i]};
      if (missed.size() > MAX_LISTED)
        line = $sformatf("%s and %0d more", line, missed.size() - MAX_LISTED);
    end else begin
      line = $sformatf({"GATING PASS: %0d gates, %0d closed on all %0d quiet edges after the last beat, %0d of ",
                        "them also on all %0d edges before the first row, %0d open while idle, each closed on ",
                        "some edge"}, gate_path.size(), end_judged, end_edges, start_judged, start_edges, idle_open);
    end
    $display("%s", line);
  end

endmodule
