# E0's pins: A0's edges, order, layers and shapes, with positions scaled to
# E0's edges. A0's pin placement (NBU_PIN_DEF) gives each signal pin; a pin
# of the south edge keeps its share of the die's width, and a pin of the
# west or east edge its share of the height between the core's south edge
# and the band's top: in A0 the lowest macro's halo, which the pins of A0
# stayed under, and in E0 the north row's halo. Each
# position is then put on its layer's track, and a pin that would meet the
# one before it on its edge moves on by whole tracks, so that the order
# stays A0's.
namespace eval e0_pins {
    variable block [ord::get_db_block]
    variable dbu [expr {double([$block getDbUnitsPerMicron])}]

    # pins of A0: name layer x y width height (dbu of the DEF), and A0's die,
    # core south edge and band top in um
    proc read_base {path} {
        set def [open $path]
        set units 0
        set section ""
        set pins {}
        set die {}
        set band_top ""
        set special 0
        set layer ""
        set name ""
        while {[gets $def line] >= 0} {
            regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
            if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
                set die [list $x0 $y0 $x1 $y1]
            }
            if {[regexp {^(PINS|COMPONENTS) } $line -> section]} {
                continue
            }
            if {[regexp {^END (PINS|COMPONENTS)} $line]} {
                set section ""
                continue
            }
            if {$section eq "COMPONENTS"} {
                # macros: their south edge less the halo bounds the band
                if {[regexp {^\s*- \S+ (fakeram\S*) .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> master status x y]} {
                    set bottom [expr {$y / double($units) - $::env(NBU_MACRO_HALO)}]
                    if {$band_top eq "" || $bottom < $band_top} {
                        set band_top $bottom
                    }
                }
                continue
            }
            if {$section ne "PINS"} {
                continue
            }
            if {[regexp {^\s*- (\S+) } $line -> name]} {
                set special [regexp {\+ SPECIAL} $line]
                set layer ""
            }
            if {$special} {
                continue
            }
            if {[regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
                continue
            }
            if {[regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
                if {$orient ne "N" || $layer eq ""} {
                    utl::error FLW 40 "pin $name in $path: orientation $orient, layer '$layer'"
                }
                lappend pins [list $name $layer [expr {$x + ($x1 + $x2) / 2.0}] [expr {$y + ($y1 + $y2) / 2.0}] \
                    [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            }
        }
        close $def
        if {$units == 0 || ![llength $pins] || [llength $die] != 4 || $band_top eq ""} {
            utl::error FLW 41 "no units, die, macros or pins read from $path"
        }
        return [list $units $die $band_top $pins]
    }

    # the edge of a pin from its position on the die
    proc edge_of {x y die} {
        lassign $die x0 y0 x1 y1
        set distances [list [expr {$x - $x0}] W [expr {$x1 - $x}] E [expr {$y - $y0}] S [expr {$y1 - $y}] N]
        set best ""
        foreach {distance edge} $distances {
            if {$best eq "" || $distance < $best} {
                set best $distance
                set found $edge
            }
        }
        return $found
    }

    # track positions of a layer along one axis, in dbu
    proc tracks {layer axis} {
        variable block
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        if {$axis eq "x"} {
            return [$grid getGridX]
        }
        return [$grid getGridY]
    }

    proc nearest_track {tracks value from} {
        set best ""
        foreach track $tracks {
            if {$track < $from} {
                continue
            }
            if {$best eq "" || abs($track - $value) < abs($best - $value)} {
                set best $track
            }
            if {$track > $value && $best ne ""} {
                break
            }
        }
        return $best
    }

    proc place_all {} {
        variable block
        variable dbu
        lassign [read_base $::env(NBU_PIN_DEF)] units base_die base_band pins
        set base_width [expr {([lindex $base_die 2] - [lindex $base_die 0]) / double($units)}]
        set base_bottom [expr {[lindex $base_die 1] / double($units)}]

        set die [$block getDieArea]
        set width [expr {[$die dx] / $dbu}]
        set core_y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
        # E0's band reaches up to the north row's halo; the history pair
        # stands beside the band's east part, away from the west and east edges
        set band_top [expr {[$die yMax] / $dbu}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {fakeram_256x64 fakeram_256x128}} {
                set band_top [expr {min($band_top, [[$inst getBBox] yMin] / $dbu - $::env(NBU_MACRO_HALO))}]
            }
        }
        set base_core_y0 $core_y0
        set y_scale [expr {($band_top - $core_y0) / ($base_band - $base_core_y0)}]
        set x_scale [expr {$width / $base_width}]

        set ports [llength [lmap bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
            set bterm
        }]]
        if {$ports != [llength $pins]} {
            utl::error FLW 42 "$ports signal ports, but [llength $pins] pins in $::env(NBU_PIN_DEF)"
        }

        # scaled positions by edge, in A0's order along it
        set by_edge [dict create]
        foreach pin $pins {
            lassign $pin name layer x y pin_width pin_height
            set x [expr {$x / double($units)}]
            set y [expr {$y / double($units)}]
            set edge [edge_of $x $y [lmap value $base_die { expr {$value / double($units)} }]]
            switch $edge {
                S { set along [expr {$x * $x_scale}] }
                W - E { set along [expr {$core_y0 + ($y - $base_core_y0) * $y_scale}] }
                default { utl::error FLW 43 "pin $name on edge $edge, which E0 does not take" }
            }
            dict lappend by_edge $edge [list $along $name $layer [expr {$pin_width / double($units)}] \
                [expr {$pin_height / double($units)}] [expr {$edge eq "S" ? $x : $y}]]
        }

        set placed 0
        dict for {edge list} $by_edge {
            set axis [expr {$edge eq "S" ? "x" : "y"}]
            set from -1
            foreach pin [lsort -real -index 5 $list] {
                lassign $pin along name layer pin_width pin_height
                set track [nearest_track [tracks $layer $axis] [expr {round($along * $dbu)}] $from]
                if {$track eq ""} {
                    utl::error FLW 44 "no $layer track left for pin $name on edge $edge"
                }
                set from [expr {$track + 1}]
                set position [expr {$track / $dbu}]
                switch $edge {
                    S { set location [list $position [expr {$pin_height / 2.0}]] }
                    W { set location [list [expr {$pin_width / 2.0}] $position] }
                    E { set location [list [expr {$width - $pin_width / 2.0}] $position] }
                }
                place_pin -pin_name $name -layer $layer -location $location \
                    -pin_size [list $pin_width $pin_height]
                incr placed
            }
        }
        utl::info FLW 45 "$placed pins placed on A0's edges in A0's order, x scaled by\
            [format %.5f $x_scale], y below the band by [format %.5f $y_scale]"
    }

    place_all
}
