# Every plain flop becomes its scan twin, with the same name and pins, and
# its scan enable on scan_en. The kit's scan_replace does not serve ASAP7.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge size flavour]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        utl::error FLW 1 "no scan twin for $master"
    }
    set name [$inst getName]
    set nets [lmap term {D CLK QN} { [$inst findITerm $term] getNet }]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach term {D CLK QN} net $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $term] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

set plain [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]
if {[llength $plain]} {
    utl::error FLW 2 "[llength $plain] flops have no scan twin"
}
