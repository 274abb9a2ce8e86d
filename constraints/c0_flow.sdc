# C0 only, added to the layout's constraints after A0's

# scan ports in functional mode
# The func mode gives the scan ports the core budget of the south edge, but
# A0's layout constraints hold them to the shift budget alone. At 833 ps a
# chain end that lies far from its pin then misses the func budget, so C0's
# layout repairs against both.
set_input_delay {*}$core -max 400 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 400 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 -add_delay [get_ports {scan_out[*]}]
