source $::env(NBU_FLOW_DIR)/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# The nets of the tree above every clock gate on the way from a register's
# clock pin to the port, leaf end first: the free-running clock at each level.
proc free_running_nets {pin} {
    set nets {}
    set net [$pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        lappend nets $net
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set nets {}
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $nets
}

# early (0) or late (1) arrival of clk at a pin, one figure a corner
proc corner_arrivals {pin side} {
    set times {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        lappend times [lindex [clock_report::arrival $pin clk $scene] $side]
    }
    return $times
}

# clk_ctl against clk
# The two clocks meet on every crossing with one core period, so clk_ctl,
# whose tree is far smaller, is delayed at its root by a chain of buffers
# until its registers' mean latency at the slow corner reaches that of clk.
set control_net [[$block findBTerm clk_ctl] getNet]
set pin_box [[lindex [[$block findBTerm clk_ctl] getBPins] 0] getBBox]
set chain_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set chain_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
set core_latency [clock_report::mean_latency clk slow]
set control_latency [clock_report::mean_latency clk_ctl slow]
set chain 0
while {$control_latency < $core_latency - $::env(NBU_CLOCK_BALANCE) && $chain < 24} {
    insert_buffer -net [$control_net getName] -buffer_cell $::env(NBU_DELAY_BUFFER) \
        -buffer_name control_clock_delay -net_name control_clock_delay -location [list $chain_x $chain_y]
    estimate_parasitics -placement
    set control_latency [clock_report::mean_latency clk_ctl slow]
    incr chain
}
puts [format "clock balance: %d buffers ahead of the clk_ctl tree, mean latency %.1f ps against %.1f ps on clk" \
          $chain $control_latency $core_latency]

# Memories on the register tree, each behind its own clock gate. The gate
# drives the clock pin through a buffer of its own beside it, so that its
# 25 fF load stays off the gate, and stands beside that buffer. The gate's
# clock input is hung on the latest free-running net, among those whose
# driver lies within NBU_MACRO_CLOCK_REACH of the pin and those on the
# launching registers' own branches, from which the memory is clocked at
# least NBU_MACRO_CLOCK_LEAD before the earliest of its launching registers
# at both corners. The gate and the buffer take about 50 ps at the slow
# corner, so the net is found higher up the tree than A0's.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# every net of clk that no clock gate stands before, with its driver
proc free_running_tree {} {
    set found {}
    set front [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            lappend found $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set front $next
    }
    return $found
}

proc earliest_launch {launchers} {
    set earliest {}
    foreach cell $launchers {
        set times [corner_arrivals [get_pins [$cell getName]/CLK] 1]
        if {![llength $earliest]} {
            set earliest $times
        } else {
            set earliest [lmap old $earliest new $times { expr {min($old, $new)} }]
        }
    }
    return $earliest
}

set buffer_master [[ord::get_db] findMaster $::env(NBU_MACRO_CLOCK_BUFFER)]
set lead $::env(NBU_MACRO_CLOCK_LEAD)
set reach [expr {$::env(NBU_MACRO_CLOCK_REACH) * $dbu}]
set tree [free_running_tree]
set index 0
set gate_offset [expr {round(2.0 * $dbu)}]
foreach entry $::macro_clocks {
    lassign $entry name gate_name original
    set inst [$block findInst $name]
    set gate [$block findInst $gate_name]
    set launchers [clock_report::launchers $inst]
    if {![llength $launchers]} {
        utl::error FLW 51 "$name: no launching register found"
    }

    # the buffer beside the clock pin, at the channel mouth, and the gate
    # beside the buffer
    set pin_box [[$inst findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[[$inst getBBox] yMin] - round(($::env(NBU_MACRO_HALO) + 0.5) * $dbu)}]
    set gated [[$inst findITerm clk] getNet]
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
    set output [odb::dbNet_create $block memory_clock_$index]
    $output setSigType CLOCK
    [$inst findITerm clk] disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $output
    [$inst findITerm clk] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr {$x - $gate_offset}] $y
    $gate setPlacementStatus PLACED
    incr index

    # candidates, latest driver first
    set candidates [dict create]
    foreach cell $launchers {
        foreach net [free_running_nets [$cell findITerm CLK]] {
            dict set candidates [$net getName] $net
        }
    }
    foreach net $tree {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
            dict set candidates [$net getName] $net
        }
    }
    set ranked {}
    dict for {net_name net} $candidates {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set time 0.0
        } else {
            set time [lindex [corner_arrivals [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] 1] 0]
        }
        lappend ranked [list $time $net]
    }

    set chosen ""
    foreach candidate [lsort -real -decreasing -index 0 $ranked] {
        lassign $candidate time net
        set input [$gate findITerm CLK]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        estimate_parasitics -placement
        set own [corner_arrivals [get_pins $name/clk] 1]
        set earliest [earliest_launch $launchers]
        if {[llength $own] == 2 && [lindex $own 0] <= [lindex $earliest 0] - $lead \
                && [lindex $own 1] <= [lindex $earliest 1] - $lead} {
            set chosen [$net getName]
            break
        }
    }
    if {$chosen eq ""} {
        utl::error FLW 52 "$name: no net of the tree clocks it $lead ps before its launching registers"
    }

    # a lead well over the one wanted is taken back by delay buffers ahead of
    # the gate, which keep the skew over all sinks small
    set delays 0
    while {$delays < 8} {
        set least [tcl::mathfunc::min {*}[lmap mine $own first $earliest { expr {$first - $mine} }]]
        if {$least <= $lead + $::env(NBU_MACRO_CLOCK_WINDOW)} break
        set input [$gate findITerm CLK]
        set above [$input getNet]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(NBU_DELAY_BUFFER)] \
                       memory_clock_delay_[expr {$index - 1}]_$delays]
        # the net is named apart from the buffer: a netlist reader refuses a
        # net and a cell of one name
        set between [odb::dbNet_create $block memory_clock_delayed_[expr {$index - 1}]_$delays]
        $between setSigType CLOCK
        [$delay findITerm A] connect $above
        [$delay findITerm Y] connect $between
        $input disconnect
        $input connect $between
        $delay setLocation [expr {$x - 2 * $gate_offset}] $y
        $delay setPlacementStatus PLACED
        estimate_parasitics -placement
        set trial [corner_arrivals [get_pins $name/clk] 1]
        set trial_earliest [earliest_launch $launchers]
        if {[lindex $trial 0] > [lindex $trial_earliest 0] - $lead || [lindex $trial 1] > [lindex $trial_earliest 1] - $lead} {
            $input disconnect
            $input connect $above
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $between
            estimate_parasitics -placement
            break
        }
        set own $trial
        set earliest $trial_earliest
        set_dont_touch [get_cells [$delay getName]]
        incr delays
    }
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_cells $gate_name]
    puts [format "memory clock: %s through %s on %s of %d candidates with %d delay buffers, at %s against launchers at %s" \
              $name $gate_name $chosen [llength $ranked] $delays $own $earliest]
}
detailed_placement
estimate_parasitics -placement

# port budgets against the built tree, then repair at both corners
set ::clock_tree_built 1
source $::env(NBU_SDC)
estimate_parasitics -placement
clock_report::write $::env(REPORTS_DIR)/clock_tree_cts.txt "after the tree, before repair"
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_report::write $::env(REPORTS_DIR)/clock_tree.txt "after the tree and repair"
