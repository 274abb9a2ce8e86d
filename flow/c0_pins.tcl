# Every signal pin goes to the layer, place and shape that it has in A0's
# pin placement, read from A0's DEF, so that the chip top's routing to the
# block stays as it is. The io placer then has no pin left to move.
set def [open $::env(NBU_PIN_DEF)]
set units 0
set in_pins 0
set pins {}
while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^PINS } $line]} {
        set in_pins 1
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    if {!$in_pins} {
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
            utl::error FLW 30 "pin $name in $::env(NBU_PIN_DEF): orientation $orient, layer '$layer'"
        }
        lappend pins [list $name $layer [expr {$x + ($x1 + $x2) / 2.0}] [expr {$y + ($y1 + $y2) / 2.0}] \
            [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }
}
close $def
if {$units == 0 || ![llength $pins]} {
    utl::error FLW 31 "no pins read from $::env(NBU_PIN_DEF)"
}

set ports [llength [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set bterm
}]]
if {$ports != [llength $pins]} {
    utl::error FLW 32 "$ports signal ports, but [llength $pins] pins in $::env(NBU_PIN_DEF)"
}

foreach pin $pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -pin_size [list [expr {$width / $units}] [expr {$height / $units}]]
}
utl::info FLW 33 "[llength $pins] pins placed as in $::env(NBU_PIN_DEF)"
