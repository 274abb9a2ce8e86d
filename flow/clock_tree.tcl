# clock wires are estimated on M5, which carries the trunks
set_wire_rc -clock -layer M5

# The memories' clock pins leave their nets while the tree is built. Left
# on, they would get a tree of their own, clocked well before the registers
# around them; post_cts.tcl hangs each one on the register tree instead.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 50 "[$inst getName]/clk is not connected"
    }
    lappend ::macro_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "clock tree: [llength $::macro_clocks] memory clock pins taken off [lsort -unique [lmap entry $::macro_clocks { lindex $entry 1 }]]"
