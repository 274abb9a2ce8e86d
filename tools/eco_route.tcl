# Routing of a metal-only change in a laypnr session, sourced by
# flow/eco_b1.tcl: eco_route_open before the edits, eco_route_close after
# them. Only the nets that the edits touched are routed again, and, where
# the router leaves violations, the signal nets that it names in them.

# opens the incremental session, so that the edits are followed
proc eco_route_open {} {
    follow_edits
}

proc eco_route_violations {file} {
    set handle [open $file]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

# the signal nets named in a violation report; clock and supply nets are
# left out, so the tree is not routed again
proc eco_route_named_nets {file} {
    set block [ord::get_db_block]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set nets [dict create]
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        dict set nets $name $net
    }
    return $nets
}

# routes the touched nets in detail with the given detailed_route words; where
# violations are left, the nets that they name lose their wires and are
# routed again with the others of the round, up to four rounds; returns the
# violations left
proc eco_route_close {route_args drc_report} {
    set args [concat $route_args [list -output_drc $drc_report]]
    set result [follow_edits -detailed -route_args $args]
    puts "eco: $result"
    set rerouted [dict create]
    for {set round 1} {$round <= 4 && [eco_route_violations $drc_report] > 0} {incr round} {
        set named [eco_route_named_nets $drc_report]
        follow_edits
        foreach name [dict keys $named] {
            set wire [[dict get $named $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            dict set rerouted $name 1
        }
        set result [follow_edits -detailed -route_args $args]
        puts "eco: round $round, [dict size $named] nets routed again: [lsort [dict keys $named]]"
        puts "eco: round $round, $result"
    }
    set left [eco_route_violations $drc_report]
    puts "eco: [dict size $rerouted] nets routed again in all, $left violations at the end"
    return $left
}
