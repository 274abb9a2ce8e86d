set failures 0

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)

# Every query of the SDC must find something. The queries are wrapped while
# the file is read, since OpenSTA only warns about a pattern without a match.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::checked_QUERY {*}$args]]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked_$query ::$query
}
foreach query $::unmatched {
    puts "FAIL: $::env(SDC) matches nothing with: $query"
    incr failures
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock }
puts $report
foreach line [split $report "\n"] {
    if {[regexp {There (is|are) ([0-9]+) (unconstrained endpoint|unclocked register)} $line -> verb count what]
        && $count > 0} {
        puts "FAIL: $::env(SDC): $count ${what}s"
        incr failures
    }
}

if {$failures} {
    puts "constraints: $failures failures in $::env(SDC)"
    exit 1
}
puts "constraints: $::env(SDC) clean"
