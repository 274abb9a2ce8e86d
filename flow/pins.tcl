# Not part of the build: this hook placed A0's pins by edge up to release 1.5
# (run at commit 00102e9). Those pins are kept in flow/a0_pins.def, which
# every level now places its pins from (flow/c0_pins.tcl).
# Pins by edge. The west and east pins stay below the macro row, and the
# south edge is shared, from west to east, by scan, the clocks and resets,
# and the control interface beside its registers.
namespace eval pin_plan {
    proc ports {patterns} {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend names $name
                    break
                }
            }
        }
        if {![llength $names]} {
            utl::error FLW 20 "no port matches $patterns"
        }
        return $names
    }

    proc place_by_edge {} {
        set block [ord::get_db_block]
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        set die [$block getDieArea]
        set width [expr {[$die dx] / $dbu}]
        set core_y0 [expr {[[$block getCoreArea] yMin] / $dbu}]

        set band_top [expr {[$die yMax] / $dbu}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set bottom [expr {[[$inst getBBox] yMin] / $dbu - $::env(NBU_MACRO_HALO)}]
                set band_top [expr {min($band_top, $bottom)}]
            }
        }

        set_io_pin_constraint -region left:$core_y0-$band_top -pin_names [ports {row_*}]
        set_io_pin_constraint -region right:$core_y0-$band_top -pin_names [ports {dx_* dw_*}]

        set scan [list [expr {0.05 * $width}] [expr {0.35 * $width}]]
        set clocks [list [expr {0.40 * $width}] [expr {0.50 * $width}]]
        set control [lmap share $::env(NBU_CONTROL_SPAN) { expr {$share * $width} }]
        set_io_pin_constraint -region bottom:[join $scan -] -pin_names [ports {scan_*}]
        set_io_pin_constraint -region bottom:[join $clocks -] -pin_names [ports {clk clk_ctl rst_n}]
        set_io_pin_constraint -region bottom:[join $control -] -pin_names [ports {ctl_*}]
    }

    place_by_edge
}
