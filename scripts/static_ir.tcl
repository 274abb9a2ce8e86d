# Static IR drop of the grid, with the cells' power at the default activity
# and the macros at the specification's figures (IR_DIR holds their Liberty).
# Each rail is fed at assumed bumps on its M9 straps, 50 um apart along the
# straps and across them, VSS half a pitch higher than VDD, each under a
# 16 um pad.
foreach lib $::env(LIB_FILES) {
    if {![string match *fakeram* $lib]} {
        read_liberty $lib
    }
}
foreach lib [glob $::env(IR_DIR)/fakeram*.lib] {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance; these are the figures of its
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set supply 0.63
set pitch 50.0
set pad 16.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

report_power > $::env(IR_DIR)/power.txt
puts [exec grep -E "^(Total|Macro)" $::env(IR_DIR)/power.txt]

# M9 strap centres of a net, in um
proc straps {net} {
    global dbu
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    return [lsort -real -unique $centres]
}

set results {}
foreach {net offset} {VDD 0.0 VSS 0.5} {
    # every second strap, so that each rail's bumps stand 50 um apart
    set columns {}
    foreach x [straps $net] {
        if {![llength $columns] || $x - [lindex $columns end] > $pitch - 1.0} {
            lappend columns $x
        }
    }
    set sites {}
    foreach x $columns {
        for {set y [expr {[$core yMin] / $dbu + $pad / 2 + $offset * $pitch}]} {$y < [$core yMax] / $dbu} \
            {set y [expr {$y + $pitch}]} {
            lappend sites [list $x $y]
        }
    }
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set file $::env(IR_DIR)/$net.sources
    set stream [open $file w]
    foreach site $sites {
        puts $stream [format "%.3f, %.3f, %.1f, %.3f" {*}$site $pad $voltage]
    }
    close $stream
    puts "bumps $net: [llength $sites] on M9 at x [lsort -real -unique [lmap site $sites { lindex $site 0 }]]"

    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -vsrc $file -voltage_file $::env(IR_DIR)/$net.voltage.csv \
        -error_file $::env(IR_DIR)/$net.errors
    set worst 0.0
    set row_worst 0.0
    set row_bottom [expr {[$core yMax] / $dbu - 84.0}]
    set stream [open $::env(IR_DIR)/$net.voltage.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 4} continue
        lassign [lrange $fields end-2 end] x y volts
        set drop [expr {abs($voltage - $volts)}]
        set worst [expr {max($worst, $drop)}]
        if {$y >= $row_bottom} {
            set row_worst [expr {max($row_worst, $drop)}]
        }
    }
    close $stream
    lappend results [format "rail %s: worst drop %.2f mV, %.2f%% of %.2f V; in the macro row %.2f mV, %.2f%%" \
                         $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply \
                         [expr {1000 * $row_worst}] [expr {100 * $row_worst / $supply}]]
}
foreach line $results {
    puts $line
}
