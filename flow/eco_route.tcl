# Every net other than the change's becomes a special net of the same shapes,
# so that the router holds it as fixed metal and cannot move it.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set changed [dict create]
set handle [open $::env(ECO_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 70 "the change's net $name is not in the patched DEF"
    }
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 71 "the change's net $name still has wires"
    }
    dict set changed $name $net
}
close $handle

# a routed net made special: each segment, patch and via of its wire becomes
# a special box of the same shape; returns the count of boxes
proc hold {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

set held 0
set boxes 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {[$net getWire] eq "NULL"} {
        # a net without wires in A0 (a single pin, or ties by abutment) is
        # held as it is
        lappend unrouted [$net getName]
        $net setSpecial
        continue
    }
    incr boxes [hold $net]
    incr held
}
puts "eco_route: $held nets held as $boxes special shapes, [llength $unrouted] held without wires, [dict size $changed] nets to route"

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $::env(ECO_DRC) -verbose 1

set handle [open $::env(ECO_DRC)]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set open_nets {}
set single {}
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        # the copy's output, whose loads all moved, keeps its driver alone
        lappend single $name
    } elseif {[$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
}
puts "eco_route: [llength $single] of the change's nets with one pin left, which need no wire: $single"
puts "eco_route: $violations violations, [llength $open_nets] of the change's nets without wires $open_nets"
write_def $::env(ECO_ROUTED_DEF)
if {$violations > 0 || [llength $open_nets] > 0} {
    utl::error FLW 72 "the change is not routed clean"
}
