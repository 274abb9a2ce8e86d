# The placed netlist for equivalence. It leaves out the physical cells, the
# scan outputs, which the reference ties low, and the free spare cells and
# lockup latches, which drive nothing that counts while scan_en is low.
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
# A spare flop or latch in a chain is bridged: its scan input net takes over
# the loads of its output, so the chain stays whole without it.
proc bridge {inst input output} {
    set from [[$inst findITerm $input] getNet]
    set to [[$inst findITerm $output] getNet]
    if {$from eq "NULL" || $to eq "NULL"} return
    foreach iterm [$to getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $from
        }
    }
    foreach bterm [$to getBTerms] {
        $bterm disconnect
        $bterm connect $from
    }
}

set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] && ![string match scan_lockup_* $name]} continue

    # spares that a metal-only change has taken into its eco_ nets stay
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match eco_* [$net getName]]} {
            set used 1
        }
    }
    if {$used} continue

    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        bridge $inst SI QN
    } elseif {[string match DLL* $master]} {
        bridge $inst D Q
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
puts "netlist: $removed spare cells and lockup latches left out"

# spare flops that a metal-only change has taken carry the name of the RTL
# register that they stand for (a file of lines: spare, register)
if {[info exists ::env(NETLIST_REGISTERS)]} {
    set names [open $::env(NETLIST_REGISTERS)]
    foreach line [split [read $names] \n] {
        if {[llength $line] != 2} continue
        lassign $line spare register
        set inst [$block findInst $spare]
        if {$inst eq "NULL"} {
            error "netlist: no instance $spare"
        }
        $inst rename $register
        puts "netlist: $spare stands for $register"
    }
    close $names
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $::env(NETLIST_OUT)
