foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[info exists ::env(PLACED_DEF)]} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(PLACED_DEF)
} else {
    read_db $::env(PLACED_DB)
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
file mkdir $::env(REPORT_DIR)

set summary [open $::env(REPORT_DIR)/summary.txt w]
puts $summary "constraints $::env(SDC)"
puts $summary "setup_wns [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns [format %.1f [sta::total_negative_slack -min]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
close $summary

report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -digits 1 > $::env(REPORT_DIR)/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORT_DIR)/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical.txt

set table [open $::env(REPORT_DIR)/endpoints.tsv w]
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max 50 -sort_by_slack] {
        puts $table [join [list $side [format %.1f [get_property $path slack]] \
                               [get_full_name [get_property $path startpoint]] \
                               [get_full_name [get_property $path endpoint]]] "\t"]
    }
}
close $table
puts "timing: [exec cat $::env(REPORT_DIR)/summary.txt]"

# optional: the worst setup path of each named pair of start and end pins
# (NAMED_PATHS, a file of lines "name from-pattern to-pattern"), for the
# paths that a run record reads first
if {[info exists ::env(NAMED_PATHS)] && $::env(NAMED_PATHS) ne ""} {
    set named [open $::env(REPORT_DIR)/named_paths.txt w]
    set source [open $::env(NAMED_PATHS)]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        lassign $line name from to
        set from_pins [get_pins -quiet $from]
        set to_pins [get_pins -quiet $to]
        if {[llength $from_pins] == 0 || [llength $to_pins] == 0} {
            puts $named "$name: FAIL no pin matches [expr {[llength $from_pins] ? $to : $from}]"
            continue
        }
        set paths [find_timing_paths -path_delay max -from $from_pins -to $to_pins -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $named "$name: FAIL no timed path from $from to $to"
            continue
        }
        set path [lindex $paths 0]
        puts $named [format "%s: slack %.1f ps, from %s to %s" $name [get_property $path slack] \
                         [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report_checks -path_delay max -from $from_pins -to $to_pins -fields {fanout capacitance slew} -digits 1 \
            >> $::env(REPORT_DIR)/named_paths_detail.txt
    }
    close $source
    close $named
}
