# Every net that the change creates is named eco_<change>_<n>, and every
# spare that it takes is listed in the report, so the change can be counted
# from the two netlists alone.
namespace eval eco {
    variable block
    variable dbu
    variable taken [dict create]
    variable touched [dict create]
    variable serial [dict create]
    variable report
    variable last

    proc inst {name} {
        variable block
        set found [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$found eq "NULL"} {
            set found [$block findInst $name]
        }
        if {$found eq "NULL"} {
            utl::error FLW 60 "no instance $name"
        }
        return $found
    }

    proc net {name} {
        variable block
        set found [$block findNet [string map {[ \\[ ] \\]} $name]]
        if {$found eq "NULL"} {
            set found [$block findNet $name]
        }
        if {$found eq "NULL"} {
            utl::error FLW 61 "no net $name"
        }
        return $found
    }

    # the inverted output of a register bit; every register here stores its
    # value and drives QN
    proc register_n {name} {
        variable block
        foreach suffix {$_DFF_P_ $_DFFE_PP_} {
            set found [$block findInst [string map {[ \\[ ] \\]} $name]$suffix]
            if {$found ne "NULL"} {
                set net [[$found findITerm QN] getNet]
                if {$net eq "NULL"} {
                    utl::error FLW 62 "$name drives no net"
                }
                return $net
            }
        }
        utl::error FLW 63 "no register $name"
    }

    proc center {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    proc driver_location {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [center [$iterm getInst]]
            }
        }
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # the clock port behind a clock net, through buffers
    proc clock_port {net} {
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set input [[$iterm getInst] findITerm A]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                    }
                }
            }
            set net $next
        }
        return ""
    }

    proc free {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL"} {
                set pin [[$iterm getMTerm] getName]
                if {$pin in {SI SE CLK}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || ![string match spare_*_tie_low [$net getName]]} {
                    return 0
                }
            }
        }
        return 1
    }

    # the free spare of a kind nearest to a point
    proc spare {kind x y {clock ""}} {
        variable block
        variable taken
        set best ""
        set best_distance 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match spare_* $name] || [dict exists $taken $name]} continue
            if {[[$inst getMaster] getName] ne "${kind}_ASAP7_75t_R"} continue
            if {![free $inst]} continue
            if {$clock ne "" && [clock_port [[$inst findITerm CLK] getNet]] ne $clock} continue
            lassign [center $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 64 "no free spare $kind"
        }
        dict set taken [$best getName] 1
        return $best
    }

    proc touch {net} {
        variable touched
        if {$net ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }

    # spares and their tie nets are dont_touch, which holds for the edit alone
    proc connect {iterm net} {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach other [list [$iterm getNet] $net] {
            if {$other ne "NULL" && [$other isDoNotTouch]} {
                $other setDoNotTouch 0
            }
        }
        touch [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        touch $net
        $inst setDoNotTouch $held
    }

    proc record {change inst} {
        variable report
        variable dbu
        lassign [center $inst] x y
        puts $report [format "%-10s %-24s %-20s %8.2f %8.2f" $change [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }

    # a spare gate of the kind, placed near its inputs' drivers or the
    # given instance, driving a new net
    proc gate {change kind inputs {near ""}} {
        variable block
        variable serial
        variable last
        if {$near ne ""} {
            lassign [center [inst $near]] x y
        } else {
            set x 0
            set y 0
            foreach net $inputs {
                lassign [driver_location $net] nx ny
                set x [expr {$x + $nx}]
                set y [expr {$y + $ny}]
            }
            set x [expr {$x / [llength $inputs]}]
            set y [expr {$y / [llength $inputs]}]
        }
        set inst [spare $kind $x $y]
        set pins [dict get {INVx1 {A} BUFx2 {A} NAND2x1 {A B} NOR2x1 {A B} AND2x2 {A B} OR2x2 {A B}
            NAND3x1 {A B C} NOR3x1 {A B C} AOI21x1 {A1 A2 B} OAI21x1 {A1 A2 B}} $kind]
        foreach pin $pins net $inputs {
            connect [$inst findITerm $pin] $net
        }
        dict incr serial $change
        set output [odb::dbNet_create $block eco_${change}_[dict get $serial $change]]
        connect [$inst findITerm Y] $output
        record $change $inst
        set last $inst
        return $output
    }

    # the loads of a net, but for the given pins, move to another
    proc move_loads {from to keep} {
        foreach iterm [$from getITerms] {
            if {![$iterm isInputSignal] || $iterm in $keep} continue
            connect $iterm $to
        }
        foreach bterm [$from getBTerms] {
            utl::error FLW 65 "[$from getName] drives the port [$bterm getName]"
        }
    }

    # a register's data pin moves to a new net; returns the old one
    proc data_pin {name} {
        variable block
        foreach suffix {$_DFF_P_ $_DFFE_PP_} {
            set found [$block findInst [string map {[ \\[ ] \\]} $name]$suffix]
            if {$found ne "NULL"} {
                return [$found findITerm D]
            }
        }
        utl::error FLW 66 "no register $name"
    }

    # three-input AND of the exponent field from inverted register outputs,
    # returned inverted: low when all eight bits are one
    proc exponent_ones_n {change prefix} {
        set bits {}
        for {set bit 30} {$bit >= 23} {incr bit -1} {
            lappend bits [register_n "$prefix\[$bit\]"]
        }
        set upper [gate $change NOR3x1 [lrange $bits 0 2]]
        set middle [gate $change NOR3x1 [lrange $bits 3 5]]
        set lower [gate $change NOR2x1 [lrange $bits 6 7]]
        return [gate $change NAND3x1 [list $upper $middle $lower]]
    }
}

read_db $::env(ECO_START)
set eco::block [ord::get_db_block]
set eco::dbu [expr {double([$eco::block getDbUnitsPerMicron])}]
set eco::report [open $::env(ECO_REPORT) w]
puts $eco::report [format "%-10s %-24s %-20s %8s %8s" change spare master x_um y_um]

# amax: the lane choice and the update leave out non-finite dx. Each lane's
# quantizer keeps its all-ones exponent flag as a net.
set high_wins [eco::net u_quant.g_max_two.high_wins]
set special_high [eco::net {u_quant.g_lane[1].u_quantize.special}]
set special_low [eco::net {u_quant.g_lane[0].u_quantize.special}]
set high_finite [eco::gate amax INVx1 [list $special_high]]
set choice_n [eco::gate amax AOI21x1 [list $high_wins $high_finite $special_low]]
set choice_gate $eco::last

# Repair after synthesis may have cloned the choice's last gate, with an
# inverter behind the clone that drives the other arm of the selects. Such
# clones read the same nets as the kept driver, and their loads move to the
# new choice too, so that inverter keeps its own wires to the selects.
set direct {}
foreach iterm [$high_wins getITerms] {
    if {[$iterm isInputSignal] && $iterm ne [$choice_gate findITerm A1]} {
        lappend direct $iterm
    }
}
set driver ""
foreach iterm [$high_wins getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    return [lsort $nets]
}
set family [regsub {x[0-9a-z]+_ASAP7.*$} [[$driver getMaster] getName] {}]
set driver_inputs [input_nets $driver]
foreach inst [$eco::block getInsts] {
    if {$inst eq $driver || [regsub {x[0-9a-z]+_ASAP7.*$} [[$inst getMaster] getName] {}] ne $family} continue
    if {[input_nets $inst] ne $driver_inputs} continue
    set clone [[$inst findITerm Y] getNet]
    puts "eco: [$inst getName] is a copy of the lane choice's driver"
    foreach iterm [$clone getITerms] {
        if {[$iterm isInputSignal]} {
            lappend direct $iterm
        }
    }
}

# The choice drives the select pins of the lane maximum. One spare INVx1
# gave them a slew of 325 ps at SS, over the 320 ps limit, so two inverters
# share the direct selects, split in x. The inverter behind the copy drives
# the other arm of 31 selects itself; a spare INVx1 of its own drives it,
# since sharing one with 16 selects cost 125 ps on the compare's path.
set loads {}
set behind_copy {}
foreach iterm $direct {
    if {[string match INVx* [[[$iterm getInst] getMaster] getName]]} {
        lappend behind_copy $iterm
    } else {
        lappend loads [list [lindex [eco::center [$iterm getInst]] 0] $iterm]
    }
}
set loads [lsort -integer -index 0 $loads]
set half [expr {[llength $loads] / 2}]
set west [lmap entry [lrange $loads 0 [expr {$half - 1}]] { lindex $entry 1 }]
set east [lmap entry [lrange $loads $half end] { lindex $entry 1 }]
set groups [list $west $east]
foreach iterm $behind_copy {
    lappend groups [list $iterm]
}
foreach group $groups {
    set choice [eco::gate amax INVx1 [list $choice_n] [[[lindex $group 0] getInst] getName]]
    foreach iterm $group {
        eco::connect $iterm $choice
    }
}
puts "eco: the lane choice takes over [llength $direct] pins"

set take [eco::net u_quant.amax_take]
set maximum_n [eco::exponent_ones_n amax u_quant.lane_max_q]
set qualified [eco::gate amax AND2x2 [list $take $maximum_n] u_quant.amax_valid\$_DFF_P_]
eco::move_loads $take $qualified [list [$eco::last findITerm A]]

# NONFINITE: set by a beat with a non-finite lane, held, cleared by W1C
set any_n [eco::gate nonfinite NOR2x1 [list $special_high $special_low]]
set event [eco::gate nonfinite NOR3x1 [list [eco::register_n {g_lane[0].u_lane.valid[10]}] \
    [eco::register_n {g_lane[0].u_lane.pass[10]}] $any_n]]

lassign [eco::center [eco::inst u_ctl_regs.status_clear_q\$_DFF_P_]] x y
set flop [eco::spare SDFHx1 $x $y clk]
eco::record nonfinite $flop
# the register of the patched RTL that this spare flop stands for, for the
# equivalence check of the B1 netlist
set names [open $::env(ECO_REGISTERS) w]
puts $names "[$flop getName] u_ctl_regs.nonfinite_q\$_DFF_P_"
close $names
set status_n [[$flop findITerm QN] getNet]
$status_n rename eco_nonfinite_status_n
set clear [eco::gate nonfinite NOR2x1 [list [eco::register_n u_ctl_regs.status_clear_q] \
    [eco::register_n {u_ctl_regs.w_data_q[2]}]]]
set hold [eco::gate nonfinite NOR2x1 [list $status_n $clear]]
set kept_n [eco::gate nonfinite NOR2x1 [list $hold $event]]
set next [eco::gate nonfinite NOR2x1 [list $kept_n [eco::register_n core_rst_n]]]
eco::connect [$flop findITerm D] $next

# STATUS[2] read and ctl_irq under enable bit 1
set read_n [eco::gate nonfinite INVx1 [list [eco::net u_ctl_regs.status_read]]]
set read [eco::gate nonfinite NOR2x1 [list $status_n $read_n]]
set value_pin [eco::data_pin {u_ctl_regs.core_value_q[2]}]
set value [eco::gate nonfinite OR2x2 [list [$value_pin getNet] $read]]
eco::connect $value_pin $value

set raise [eco::gate nonfinite NOR3x1 [list $status_n [eco::register_n {u_ctl_regs.irq_enable_q[1]}] \
    [eco::register_n control_rst_n]]]
set irq_pin [eco::data_pin u_ctl_regs.irq_q]
set irq [eco::gate nonfinite OR2x2 [list [$irq_pin getNet] $raise]]
eco::connect $irq_pin $irq
close $eco::report

# The nets that the edits touched lose their A0 wires, and are listed for
# flow/eco_route.tcl, which routes them with every other net held. Nothing
# else of A0 is changed here.
set listed [open $::env(ECO_NETS) w]
foreach net [dict values $eco::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $listed [$net getName]
}
close $listed
puts "eco: [dict size $eco::touched] nets touched"
write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)
