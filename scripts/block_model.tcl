# Each corner has a session of its own, which holds that corner alone.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)
# the timer sees the extracted wires only once they are read back
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/nbu_$::env(VIEW_CORNER).spef
read_spef $::env(VIEW_DIR)/nbu_$::env(VIEW_CORNER).spef

# The constraints set no driving cell, which the model would count into
# every arc from a clock port.
set ::clock_tree_built 1
source $::env(VIEW_SDC)

# The model gives a generated clock no minimum period. clk_ctl is generated at
# a port of its own with no path from clk, so it is made a clock of its own
# with the same edges, which times every path as before.
set control [get_clocks clk_ctl]
create_clock -name clk_ctl -period [get_property $control period] \
    -waveform [lmap edge [$control waveform] { sta::time_sta_ui $edge }] [get_ports clk_ctl]
set_propagated_clock [all_clocks]

# the router's timer set to read paths as sign-off's does
source $::env(TIMER_SETTINGS)
write_timing_model -library_name nbu_$::env(VIEW_CORNER) $::env(VIEW_DIR)/nbu_$::env(VIEW_CORNER).lib

if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/nbu.lef
}
