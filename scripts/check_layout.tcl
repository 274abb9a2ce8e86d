read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# macros: A0's 18, which B1 to E0 keep, or F0's 14 where the level's
# Liberty files name F0's 256x256
set expected 18
if {[info exists ::env(LIB_FILES)] && [lsearch -glob $::env(LIB_FILES) */fakeram7_256x256.lib] >= 0} {
    set expected 14
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != $expected} {
    fail "[llength $macros] macros, $expected expected"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$grid > 0 && $value % $grid} {
            fail "$name is off the manufacturing grid"
        }
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        fail "$name is off the placement grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
            && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# supply pins of every instance
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$open < 20} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr open
        }
    }
}
if {$open >= 20} {
    fail "$open supply pins in all are not on a supply net"
}

# the grid of each supply net is one connected whole
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "no supply net $net"
    } elseif {[catch {check_power_grid -net $net} message]} {
        fail "$net: $message"
    }
}

puts "routing layers: [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]\
    to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

if {$failures} {
    puts "layout: $failures failures"
    exit 1
}
puts "layout: [llength $macros] macros legal, every supply pin connected"
