# F0 only, added to the layout's constraints after A0's

# scan ports in functional mode
# The func mode gives the scan ports the core budget of the south edge, but
# A0's layout constraints hold them to the shift budget alone. In F0 the end
# of one chain is the read flag of an accumulator bank, whose Q drives the
# 256 AND gates of the bank's read data, and its scan_out missed the func
# budget by 19.6 ps on the first routed F0 (run f0-1), so F0's layout
# repairs against both, as C0's does.
set_input_delay {*}$core -max 400 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 400 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 -add_delay [get_ports {scan_out[*]}]
