# The whole netlist of a layout DEF, spares, lockup latches and scan ports
# included, for the shift simulation. Physical-only cells have no function
# and are left out.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Verilator refuses an instance that has the name of a net, which the clock
# tree builder can leave, so such an instance is renamed in this copy.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_cell
        incr renamed
    }
}
puts "netlist: $renamed instances renamed"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "netlist: [llength [$block getInsts]] instances in $::env(NETLIST_DEF)"
