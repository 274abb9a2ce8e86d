# Worst setup and hold slack of the paths between clk and clk_ctl on a
# routed level, at one corner (a session holds one corner alone), with the
# mode's constraints and the corner's extracted wires. The hand-off timing
# model makes clk_ctl a clock of its own and keeps port arcs only, so these
# paths are not in it; their slack bounds how early or late the top may
# deliver clk_ctl against clk.
#
# env: LIB_FILES, FINAL_DB, SPEF, MODE_SDC, TIMER_SETTINGS, CORNER, LEVEL,
#      CROSS_OUT (one line is appended)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(TIMER_SETTINGS)

proc worst {from to side} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "clock_cross: FAIL no $side path from $from to $to"
        exit 1
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set fields {}
foreach {from to} {clk clk_ctl clk_ctl clk} {
    foreach side {max min} {
        lassign [worst $from $to $side] slack endpoint
        lappend fields "$from>$to [expr {$side eq {max} ? {setup} : {hold}}] $slack ps at $endpoint"
    }
}
set out [open $::env(CROSS_OUT) a]
puts $out "$::env(LEVEL) $::env(CORNER): [join $fields {; }]"
close $out
puts "clock_cross: $::env(LEVEL) $::env(CORNER) done"
