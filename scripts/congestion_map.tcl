# Routing congestion map of a placed layout with its clock tree: OpenROAD's
# global router, with the flow's layers and layer adjustment, on
# CONGESTION_DEF, then the router's heat map as a picture (CONGESTION_PNG)
# and a table (CONGESTION_REPORT) of the channels between the memories whose
# names match CONGESTION_MACROS and of their mouths, the CONGESTION_MOUTH um
# under the memories' south edge across each channel's width.
#
# The picture is OpenROAD's: the router that lays the design out writes no
# heat map, so this router's usage stands in for it, and the report gives
# this router's overflow beside the flow's, which its global route log holds.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(CONGESTION_DEF)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(CONGESTION_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
    -congestion_report_file $::env(CONGESTION_REPORT).overflow

namespace eval congestion_map {
    variable block [ord::get_db_block]
    variable dbu [expr {double([$block getDbUnitsPerMicron])}]

    # boxes in um of the memories whose names match the pattern, west to east
    proc macro_boxes {pattern} {
        variable block
        variable dbu
        set boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                lappend boxes [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
            }
        }
        if {![llength $boxes]} {
            error "no memory matches $pattern"
        }
        return [lsort -real -index 1 $boxes]
    }

    # the heat map's cells, each {x0 y0 x1 y1 usage}
    proc read_cells {file} {
        set channel [open $file]
        set header [gets $channel]
        if {![string match "x0,y0,x1,y1,value*" $header]} {
            error "unexpected heat map header in $file: $header"
        }
        set cells {}
        while {[gets $channel line] >= 0} {
            set fields [split $line ,]
            if {[llength $fields] != 5} {
                error "unparsed heat map line in $file: $line"
            }
            lappend cells $fields
        }
        close $channel
        if {![llength $cells]} {
            error "empty heat map in $file"
        }
        return $cells
    }

    # mean, maximum and count at or over 100% of the cells whose centres lie
    # in the box
    proc region {cells x0 y0 x1 y1} {
        set values {}
        foreach cell $cells {
            lassign $cell cx0 cy0 cx1 cy1 value
            set x [expr {($cx0 + $cx1) / 2.0}]
            set y [expr {($cy0 + $cy1) / 2.0}]
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend values $value
            }
        }
        if {![llength $values]} {
            error "no heat map cell in [list $x0 $y0 $x1 $y1]"
        }
        set full 0
        foreach value $values {
            if {$value >= 100.0} {
                incr full
            }
        }
        list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values] $full
    }

    proc report {cells} {
        set out [open $::env(CONGESTION_REPORT) w]
        puts $out "Routing congestion of $::env(CONGESTION_DEF)"
        puts $out "OpenROAD global router, layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER),\
            adjustment $::env(CONGESTION_ADJUSTMENT); usage in % of the tracks, per cell of the heat map's grid"
        puts $out [format "%-34s %8s %8s %8s %8s  %s" region cells mean max ">=100%" box_um]
        set boxes [macro_boxes $::env(CONGESTION_MACROS)]
        set channels 0
        for {set index 1} {$index < [llength $boxes]} {incr index} {
            lassign [lindex $boxes [expr {$index - 1}]] west_name - wy0 wx1 wy1
            lassign [lindex $boxes $index] east_name ex0 ey0 - ey1
            if {$ex0 - $wx1 < 1.0} continue
            incr channels
            set bottom [expr {min($wy0, $ey0)}]
            set top [expr {max($wy1, $ey1)}]
            foreach {name y0 y1} [list "channel $channels" $bottom $top \
                                      "mouth $channels" [expr {$bottom - $::env(CONGESTION_MOUTH)}] $bottom] {
                lassign [region $cells $wx1 $y0 $ex0 $y1] count mean max full
                puts $out [format "%-34s %8d %8.1f %8.1f %8d  %.2f %.2f %.2f %.2f" $name $count $mean $max $full \
                    $wx1 $y0 $ex0 $y1]
            }
        }
        if {!$channels} {
            error "no channel between the memories matching $::env(CONGESTION_MACROS)"
        }
        close $out
    }

    proc draw {} {
        variable block
        variable dbu
        set csv $::env(CONGESTION_REPORT).csv
        file delete -force $csv
        gui::dump_heatmap Routing $csv
        report [read_cells $csv]

        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Instances/Names" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing ShowLegend 1
        set die [$block getDieArea]
        gui::fit
        file delete -force $::env(CONGESTION_PNG)
        save_image -resolution [expr {[$die dx] / $dbu / $::env(CONGESTION_WIDTH)}] $::env(CONGESTION_PNG)
        if {![file exists $::env(CONGESTION_PNG)]} {
            error "no image written to $::env(CONGESTION_PNG)"
        }
    }
}

gui::show congestion_map::draw false
