# core clock
create_clock -name clk -period 1000 [get_ports clk]

# control clock
create_generated_clock -name clk_ctl -source [get_ports clk] -master_clock clk -divide_by 2 \
    [get_ports clk_ctl]

# shift clocks
# Layout times both modes in one session with scan_en left free. A clock gate
# whose test enable is held high passes no edge in OpenSTA, and repair would
# then see no shift path.
create_clock -name clk_shift -period 10000 -add [get_ports clk]
create_generated_clock -name clk_ctl_shift -source [get_ports clk] -master_clock clk_shift \
    -divide_by 1 -add [get_ports clk_ctl]

# The two pairs are the same ports in two modes and never run together.
set_clock_groups -physically_exclusive -group {clk clk_ctl} -group {clk_shift clk_ctl_shift}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set shift [at_mean_arrival clk_shift]

# row stream, west
set row_in [get_ports {row_tdata[*] row_tuser[*] row_tvalid row_tlast}]
set_input_delay {*}$core -max 400 $row_in
set_input_delay {*}$core -min 0 $row_in
set_output_delay {*}$core -max 400 [get_ports row_tready]
set_output_delay {*}$core -min 0 [get_ports row_tready]

# core reset, south
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# input gradients, east
set dx_out [get_ports {dx_tdata[*] dx_tvalid dx_tlast}]
set_input_delay {*}$core -max 450 [get_ports dx_tready]
set_input_delay {*}$core -min 0 [get_ports dx_tready]
set_output_delay {*}$core -max 450 $dx_out
set_output_delay {*}$core -min 0 $dx_out

# weight gradients, east
set dw_out [get_ports {dw_tdata[*] dw_tvalid dw_tlast}]
set_input_delay {*}$core -max 550 [get_ports dw_tready]
set_input_delay {*}$core -min 0 [get_ports dw_tready]
set_output_delay {*}$core -max 550 $dw_out
set_output_delay {*}$core -min 0 $dw_out

# control interface, south
set ctl_in [get_ports {ctl_awaddr[*] ctl_awvalid ctl_wdata[*] ctl_wstrb[*] ctl_wvalid
                       ctl_bready ctl_araddr[*] ctl_arvalid ctl_rready ctl_rst_n}]
set ctl_out [get_ports {ctl_awready ctl_wready ctl_bresp[*] ctl_bvalid ctl_arready
                        ctl_rdata[*] ctl_rresp[*] ctl_rvalid ctl_irq}]
set_input_delay {*}$control -max 900 $ctl_in
set_input_delay {*}$control -min 0 $ctl_in
set_output_delay {*}$control -max 900 $ctl_out
set_output_delay {*}$control -min 0 $ctl_out

# scan ports, south, with the shift budget
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$shift -max 3000 $scan_in
set_input_delay {*}$shift -min 0 $scan_in
set_output_delay {*}$shift -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0 [get_ports {scan_out[*]}]

# Slack kept for the B1 metal change (doc/respin_b1.rst). A netlist without
# B1's NONFINITE register is A0's, whose spares take the B1 change in metal
# alone: the change puts a spare AND2 into the amax update's enable and a
# spare AOI21 and inverters into the lane choice, each about 20 um away on
# the spare grid. On the router's timer they cost 90 ps on the amax gate's
# enable and the amax_valid register and 130 ps on the lane maximum in a
# first layout of this RTL (make b1-timing), so A0's layout holds those
# endpoints to that much more clock uncertainty. Pin uncertainty replaces
# the clock's 30 ps at these capture pins. The control registers are read
# whole and the NONFINITE register looked for by name, since a query that
# matches nothing, as one for that register alone would in A0, fails the
# constraint check.
set nbu_nonfinite 0
foreach nbu_cell [get_cells -quiet {u_ctl_regs.*}] {
    if {[string match {u_ctl_regs.nonfinite_q*} [get_full_name $nbu_cell]]} {
        set nbu_nonfinite 1
    }
}
if {!$nbu_nonfinite} {
    set_clock_uncertainty -setup 120 [get_pins -quiet {u_quant.u_amax_gate.u_icg/CLK u_quant.amax_valid*/CLK}]
    set_clock_uncertainty -setup 160 [get_pins -quiet {u_quant.lane_max_q*/CLK}]
}
