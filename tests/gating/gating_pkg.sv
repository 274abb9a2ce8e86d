package gating_pkg;

  // class of the coming clk edge, set by gating_window half a cycle ahead
  bit in_reset = 1'b1;
  bit before_first_row = 1'b0;
  bit quiet = 1'b0;
  int unsigned stretch = 0;

  // window lengths in clk edges
  int unsigned start_edges = 0;
  int unsigned end_edges = 0;

  // Gates whose enable holds a term that is true while their unit waits: the
  // row port's ready, the free split register, and the AXI4-Lite ready
  // outputs, which toggle while a channel is idle. They are exempt from both
  // windows and must still close on some edge of the run.
  string open_while_idle [] = '{
    "u_row_in.u_port_gate",
    "u_seq.g_split.u_held_gate",
    "u_ctl_regs.u_aw_port_gate",
    "u_ctl_regs.u_w_port_gate",
    "u_ctl_regs.u_ar_port_gate"
  };

  // Gates that work before the first row: the history sweep after reset and
  // every gate that a register access opens. They are judged in the end
  // window only.
  string busy_before_first_row [] = '{
    "u_scale.u_sweep_gate",
    "u_scale.g_history[*].u_bank.u_request_gate",
    "u_scale.g_history[*].u_bank.u_write_gate",
    "u_scale.g_context[*].u_entry_gate",
    "u_ctl_regs.u_aw_gate",
    "u_ctl_regs.u_w_gate",
    "u_ctl_regs.u_b_gate",
    "u_ctl_regs.u_irq_enable_gate",
    "u_ctl_regs.u_ar_gate",
    "u_ctl_regs.u_r_gate",
    "u_ctl_regs.u_core_read_gate",
    "u_ctl_regs.u_status_gate"
  };

  // Where every memory is clocked through a gate of its own (D0), the
  // history sweep opens the history banks' memory gates too. The entry is
  // required only where such gates exist.
  string memory_gate = "u_macro_gate";
  string memory_busy_before_first_row [] = '{
    "u_scale.g_history[*].u_bank.u_macro_gate"
  };

  // one entry a gate
  string gate_path [$];
  int unsigned clock_edges [$];
  int unsigned gated_edges [$];
  int unsigned start_clock [$];
  int unsigned start_gated [$];
  int unsigned end_clock [$];
  int unsigned end_gated [$];
  int unsigned end_stretch [$];

  function automatic int add_gate(input string path);
    gate_path.push_back(path);
    clock_edges.push_back(0);
    gated_edges.push_back(0);
    start_clock.push_back(0);
    start_gated.push_back(0);
    end_clock.push_back(0);
    end_gated.push_back(0);
    end_stretch.push_back(0);
    return gate_path.size() - 1;
  endfunction

endpackage
