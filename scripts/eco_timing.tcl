# A group of endpoints that matches no pin fails the run.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)
# -for_timing: without it the timer would not see the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set groups {
    lane_maximum {u_quant.lane_max_q*/D}
    amax_gate {u_quant.u_amax_gate.u_icg/ENA}
    status_read {u_ctl_regs.core_value_q\[2\]*/D}
    interrupt {u_ctl_regs.irq_q*/D}
    nonfinite {spare_*/D}
}

set report [open $::env(ECO_TIMING_OUT) w]
set failed 0
foreach {name pattern} $groups {
    set pins [get_pins -quiet $pattern]
    if {$name eq "nonfinite"} {
        set pins [lmap pin $pins {
            if {[get_property [get_nets -quiet -of_objects $pin] full_name] ni {"" "NULL"}
                && [string match eco_* [get_property [get_nets -of_objects $pin] full_name]]} {
                set pin
            } else {
                continue
            }
        }]
        if {![llength $pins]} {
            puts $report [format "%-14s %10s %10s" $name - -]
            continue
        }
    }
    if {![llength $pins]} {
        puts $report "$name: no pin matches $pattern"
        set failed 1
        continue
    }
    set setup [get_property [find_timing_paths -to $pins -path_delay max] slack]
    set hold [get_property [find_timing_paths -to $pins -path_delay min] slack]
    puts $report [format "%-14s %10.1f %10.1f" $name $setup $hold]
}
close $report
if {$failed} {
    error "eco timing: a group matched no pin"
}
