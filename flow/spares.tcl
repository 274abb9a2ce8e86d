# Spare inputs are tied low through a tie cell of their cluster, on nets that
# a metal-only change can re-route above V0. The spare flops are clocked from
# clk, or from clk_ctl in the clusters of the south line under the control
# interface's pins, beside the control registers. They join the scan chains
# and are not dont_touch, which would stop the clock tree builder.
namespace eval spares {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable dbu [expr {double([$block getDbUnitsPerMicron])}]
    variable recipe {
        INVx1 2  BUFx2 1  NAND2x1 2  NOR2x1 2  AND2x2 1  OR2x2 1  XOR2x1 1
        AOI21x1 1  OAI21x1 1  AOI22x1 1  NAND3x1 1  NOR3x1 1  SDFHx1 2
    }
    variable tie TIELOx1
    variable placed {}

    proc master {name} {
        variable db
        set found [$db findMaster ${name}_ASAP7_75t_R]
        if {$found eq "NULL"} {
            utl::error FLW 30 "no cell ${name}_ASAP7_75t_R"
        }
        return $found
    }

    proc area_of {master} {
        variable dbu
        expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}
    }

    # spans {x0 x1} in dbu that placed cells take in a row
    proc occupied {row} {
        variable placed
        set box [$row getBBox]
        set taken {}
        foreach other $placed {
            lassign $other x0 y0 x1 y1
            if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} {
                continue
            }
            lappend taken [list $x0 $x1]
        }
        return [lsort -integer -index 0 $taken]
    }

    # first free x at or after x in the row for a cell of the given width
    proc free_x {row x width taken} {
        set site [[$row getSite] getWidth]
        set box [$row getBBox]
        set x [expr {max($x, [$box xMin])}]
        set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
        foreach span $taken {
            lassign $span from to
            if {$x + $width <= $from} break
            if {$x < $to} {
                set x [expr {[$box xMin] + (($to - [$box xMin] + $site - 1) / $site) * $site}]
            }
        }
        if {$x + $width > [$box xMax]} {
            return -1
        }
        return $x
    }

    # rows that hold cells near y, nearest first
    proc rows_near {x y} {
        variable block
        set near {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$x < [$box xMin] || $x >= [$box xMax]} continue
            lappend near [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
        }
        return [lmap entry [lsort -integer -index 0 $near] { lindex $entry 1 }]
    }

    proc build {} {
        variable block
        variable dbu
        variable recipe
        variable tie
        variable placed

        set logic_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE"} {
                set logic_area [expr {$logic_area + [area_of $master]}]
            }
            if {[$inst isPlaced]} {
                set box [$inst getBBox]
                lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }

        set pitch $::env(NBU_SPARE_PITCH)
        set core [$block getCoreArea]
        set columns [expr {int(ceil([$core dx] / $dbu / $pitch))}]
        set lines [expr {int(ceil([$core dy] / $dbu / $pitch))}]
        set step_x [expr {[$core dx] / double($columns)}]
        set step_y [expr {[$core dy] / double($lines)}]

        set die [$block getDieArea]
        lassign $::env(NBU_CONTROL_SPAN) from to
        set control_x0 [expr {[$die xMin] + $from * [$die dx]}]
        set control_x1 [expr {[$die xMin] + $to * [$die dx]}]

        # grid points whose cell of the grid has rows; a point over a macro
        # moves to the nearest row of its cell
        set sites {}
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $lines} {incr j} {
                set x [expr {int([$core xMin] + ($i + 0.5) * $step_x)}]
                set y [expr {int([$core yMin] + ($j + 0.5) * $step_y)}]
                set best {}
                foreach row [$block getRows] {
                    set box [$row getBBox]
                    if {[$box yMax] < $y - $step_y / 2 || [$box yMin] > $y + $step_y / 2} continue
                    if {[$box xMax] < $x - $step_x / 2 || [$box xMin] > $x + $step_x / 2} continue
                    set row_x [expr {max([$box xMin], min($x, [$box xMax] - 1))}]
                    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set distance [expr {hypot($row_x - $x, $row_y - $y)}]
                    if {![llength $best] || $distance < [lindex $best 0]} {
                        set best [list $distance $row_x $row_y]
                    }
                }
                if {[llength $best]} {
                    lassign $best distance site_x site_y
                    set control [expr {$j == 0 && $site_x >= $control_x0 && $site_x <= $control_x1}]
                    lappend sites [list $site_x $site_y $control]
                }
            }
        }

        # each cluster takes the recipe in turn, cell by cell, until it holds
        # its part of the share of the expected routed cell area
        set order {}
        foreach {name count} $recipe {
            lappend order {*}[lrepeat $count $name]
        }
        set wanted [expr {$::env(NBU_SPARE_SHARE) * $::env(NBU_SPARE_GROWTH) * $logic_area / [llength $sites]}]

        set core_clock [[$block findBTerm clk] getNet]
        set control_clock [[$block findBTerm clk_ctl] getNet]
        set control_clusters 0
        set scan_enable [[$block findBTerm scan_en] getNet]
        set added 0
        set added_area 0.0
        set cluster 0
        foreach site $sites {
            lassign $site x y control
            set clock [expr {$control ? $control_clock : $core_clock}]
            incr control_clusters $control
            set prefix spare_$cluster
            incr cluster
            set cells [list [list tie $tie]]
            set area [area_of [master $tie]]
            set count [dict create]
            for {set n 0} {$area < $wanted} {incr n} {
                set name [lindex $order [expr {$n % [llength $order]}]]
                dict incr count $name
                lappend cells [list [string tolower $name]_[dict get $count $name] $name]
                set area [expr {$area + [area_of [master $name]]}]
            }

            set rows [rows_near $x $y]
            set row_index 0
            set row [lindex $rows 0]
            set taken [occupied $row]
            set cursor [expr {$x - 2 * round($dbu)}]
            foreach cell $cells {
                lassign $cell suffix name
                set master [master $name]
                while 1 {
                    set at [free_x $row $cursor [$master getWidth] $taken]
                    if {$at >= 0 && $at - $x < 4 * round($dbu)} break
                    incr row_index
                    if {$row_index >= [llength $rows]} {
                        utl::error FLW 31 "no room for spare cluster $prefix"
                    }
                    set row [lindex $rows $row_index]
                    set taken [occupied $row]
                    set cursor [expr {$x - 2 * round($dbu)}]
                }
                set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
                $inst setOrient [$row getOrient]
                $inst setLocation $at [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                set box [$inst getBBox]
                lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend taken [list $at [expr {$at + [$master getWidth]}]]
                set taken [lsort -integer -index 0 $taken]
                set cursor [expr {$at + [$master getWidth]}]
                incr added
                set added_area [expr {$added_area + [area_of $master]}]
            }

            # tie net, clock and scan enable
            set tie_inst [$block findInst ${prefix}_tie]
            set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
            [$tie_inst findITerm L] connect $tie_net
            foreach cell [lrange $cells 1 end] {
                set inst [$block findInst ${prefix}_[lindex $cell 0]]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch [[$iterm getMTerm] getName] {
                        CLK { $iterm connect $clock }
                        SE { $iterm connect $scan_enable }
                        default { $iterm connect $tie_net }
                    }
                }
                if {![string match SDF* [[$inst getMaster] getName]]} {
                    $inst setDoNotTouch 1
                }
            }
            $tie_inst setDoNotTouch 1
        }
        global_connect
        puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 of logic" \
                  [llength $sites] $added $added_area [expr {100.0 * $added_area / $logic_area}] $logic_area]
        puts "spares: $control_clusters clusters clock their flops from clk_ctl"
    }

    build
}

# A0's layout keeps by name the nets that the B1 metal change taps
# (flow/eco_b1.tcl): repair may otherwise fold a kept flag into the inverter
# behind it, as it did to lane 0's all-ones exponent flag in a first layout
# of this RTL, and the change would find no net to tap. A netlist with B1's
# NONFINITE register has the change in its RTL and keeps nothing.
if {[llength [lsearch -all -inline -glob [lmap inst [$spares::block getInsts] {$inst getName}] \
        {u_ctl_regs.nonfinite_q*}]] == 0} {
    foreach name {u_quant.g_lane[0].u_quantize.special u_quant.g_lane[1].u_quantize.special
                  u_quant.g_max_two.high_wins u_quant.amax_take u_ctl_regs.status_read} {
        set net [$spares::block findNet [string map {[ \\[ ] \\]} $name]]
        if {$net eq "NULL"} {
            set net [$spares::block findNet $name]
        }
        if {$net eq "NULL"} {
            utl::error FLW 36 "no net $name for the B1 change to tap"
        }
        $net setDoNotTouch 1
    }
    utl::info FLW 37 "5 nets that the B1 change taps are kept"
}
