# core clock
# The tester clocks the shift at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# control clock
# The chip top bypasses its divider in test, so clk_ctl is clk itself at its
# own port, in phase with it.
create_generated_clock -name clk_ctl -source [get_ports clk] -divide_by 1 [get_ports clk_ctl]
set_clock_uncertainty -setup 30 [get_clocks clk_ctl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctl]

# shift mode
# scan_en is left free, not held at 1: OpenSTA passes no clock edge through an
# ICG whose test enable is constant 1, which would leave the scan paths of
# every gated flop without a setup or hold check. Free, it times them all.
# Both resets stay inactive during the shift, so the chains load unchanged.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ctl_rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their own arcs take 10%.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival clk_ctl]

# scan ports, south
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 3000 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports
# They keep their functional budgets in shift, so that no endpoint is left
# untimed while the chains move.
set row_in [get_ports {row_tdata[*] row_tuser[*] row_tvalid row_tlast}]
set_input_delay {*}$core -max 400 $row_in
set_input_delay {*}$core -min 0 $row_in
set_output_delay {*}$core -max 400 [get_ports row_tready]
set_output_delay {*}$core -min 0 [get_ports row_tready]
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

set dx_out [get_ports {dx_tdata[*] dx_tvalid dx_tlast}]
set_input_delay {*}$core -max 450 [get_ports dx_tready]
set_input_delay {*}$core -min 0 [get_ports dx_tready]
set_output_delay {*}$core -max 450 $dx_out
set_output_delay {*}$core -min 0 $dx_out

set dw_out [get_ports {dw_tdata[*] dw_tvalid dw_tlast}]
set_input_delay {*}$core -max 550 [get_ports dw_tready]
set_input_delay {*}$core -min 0 [get_ports dw_tready]
set_output_delay {*}$core -max 550 $dw_out
set_output_delay {*}$core -min 0 $dw_out

set ctl_in [get_ports {ctl_awaddr[*] ctl_awvalid ctl_wdata[*] ctl_wstrb[*] ctl_wvalid
                       ctl_bready ctl_araddr[*] ctl_arvalid ctl_rready ctl_rst_n}]
set ctl_out [get_ports {ctl_awready ctl_wready ctl_bresp[*] ctl_bvalid ctl_arready
                        ctl_rdata[*] ctl_rresp[*] ctl_rvalid ctl_irq}]
set_input_delay {*}$control -max 900 $ctl_in
set_input_delay {*}$control -min 0 $ctl_in
set_output_delay {*}$control -max 900 $ctl_out
set_output_delay {*}$control -min 0 $ctl_out
