# clock wires are estimated on M5, which carries the trunks
set_wire_rc -clock -layer M5

# Each memory is clocked through its own gate. The gates' clock inputs leave
# the tree while it is built, so that no memory gets a tree of its own;
# d0_post_cts.tcl hangs each gate on the register tree, ahead of a buffer
# beside the memory's clock pin.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 50 "[$inst getName]/clk is not connected"
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 53 "[$inst getName]/clk is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
        utl::error FLW 54 "[$gate getName] drives more than [$inst getName]/clk"
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::macro_clocks [list [$inst getName] [$gate getName] [[$gate_clock getNet] getName]]
    $gate_clock disconnect
}
puts "clock tree: [llength $::macro_clocks] memory clock gates taken off [lsort -unique [lmap entry $::macro_clocks { lindex $entry 2 }]]"
