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
set_propagated_clock [all_clocks]
write_timing_model -library_name nbu_$::env(VIEW_CORNER) $::env(VIEW_DIR)/nbu_$::env(VIEW_CORNER).lib

if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/nbu.lef
}
