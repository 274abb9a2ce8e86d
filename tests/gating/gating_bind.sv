bind nbu gating_window u_gating_window (
  .clk           (clk),
  .clk_ctl       (clk_ctl),
  .rst_n         (rst_n),
  .ctl_rst_n     (ctl_rst_n),
  .core_rst_n    (core_rst_n),
  .control_rst_n (control_rst_n),
  .row_tvalid    (row_tvalid),
  .row_tready    (row_tready),
  .dx_tvalid     (dx_tvalid),
  .dx_tready     (dx_tready),
  .dw_tvalid     (dw_tvalid),
  .dw_tready     (dw_tready),
  .ctl_awvalid   (ctl_awvalid),
  .ctl_awready   (ctl_awready),
  .ctl_wvalid    (ctl_wvalid),
  .ctl_wready    (ctl_wready),
  .ctl_bvalid    (ctl_bvalid),
  .ctl_bready    (ctl_bready),
  .ctl_arvalid   (ctl_arvalid),
  .ctl_arready   (ctl_arready),
  .ctl_rvalid    (ctl_rvalid),
  .ctl_rready    (ctl_rready)
);

bind nbu_clock_gate gating_monitor u_gating_monitor (
  .clk     (clk),
  .test_en (test_en),
  .gclk    (gclk)
);
