# The chains are cut from one order of all scan flops: by clock, the control
# clock's last, then by bands of 10 um from the south, serpentine in x. So a
# chain passes from one clock to the other at most once, and there a lockup
# latch on the launching clock holds the bit for half a cycle.
namespace eval scan_chains {
    variable block [ord::get_db_block]
    variable dbu [expr {double([$block getDbUnitsPerMicron])}]
    variable clock_of_net [dict create]

    # the port that clocks a net, through clock gates and buffers
    proc clock_port {net} {
        variable clock_of_net
        set start $net
        if {[dict exists $clock_of_net $start]} {
            return [dict get $clock_of_net $start]
        }
        set port ""
        while {$net ne "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                set port [[lindex $bterms 0] getName]
                break
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} break
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} {
                set input [$driver findITerm A]
            }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        dict set clock_of_net $start $port
        return $port
    }

    proc reconnect {iterm net} {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }

    proc port_net {name} {
        variable block
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 40 "no port $name"
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $bterm connect $net
        }
        return $net
    }

    # positions in a member list of the flops that the resets clear
    proc known_positions {known members {port ""}} {
        set positions {}
        set i 0
        foreach member $members {
            set name [string map {\\ {}} [lindex $member 3]]
            if {[dict exists $known $name] && ($port eq "" || [lindex $member 5] eq $port)} {
                lappend positions $i
            }
            incr i
        }
        return $positions
    }

    proc stitch {} {
        variable block
        variable dbu
        set chains $::env(NBU_SCAN_CHAINS)
        set core [$block getCoreArea]
        set band [expr {round(10.0 * $dbu)}]

        # flops in order: clock, band from the south, serpentine in x
        set keyed {}
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            set port [clock_port [[$inst findITerm CLK] getNet]]
            if {$port ni {clk clk_ctl}} {
                utl::error FLW 41 "[$inst getName] is clocked from '$port'"
            }
            lassign [$inst getLocation] x y
            set row [expr {($y - [$core yMin]) / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list [expr {$port eq "clk" ? 0 : 1}] $row $along [$inst getName] $inst $port]
        }
        # lsort is stable, so the last key sorted is the first one that counts
        set ordered [lsort -integer -index 2 $keyed]
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]
        set count [llength $ordered]
        set length [expr {$count / $chains}]
        set longer [expr {$count % $chains}]

        # flops that both resets clear, from a three-valued simulation of the
        # netlist; each chain ends on one, so that no scan output is unknown
        # after reset in functional mode
        set known [dict create]
        set file [open $::env(NBU_RESET_KNOWN)]
        foreach line [split [read $file] "\n"] {
            if {$line ne "" && [string index $line 0] ne "#"} {
                dict set known $line 1
            }
        }
        close $file

        set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
        set lockups 0
        set first 0
        set chain_members {}
        for {set chain 0} {$chain < $chains} {incr chain} {
            set size [expr {$length + ($chain < $longer)}]
            lappend chain_members [lrange $ordered $first [expr {$first + $size - 1}]]
            incr first $size
        }

        # A chain without such a flop trades its last member for the known
        # flop of the nearest chain that has two or more, taking the one of
        # the same clock closest to it along the order.
        for {set chain 0} {$chain < $chains} {incr chain} {
            set members [lindex $chain_members $chain]
            if {[known_positions $known $members] ne ""} continue
            set port [lindex $members end 5]
            set donor -1
            for {set step 1} {$step < $chains && $donor < 0} {incr step} {
                foreach other [list [expr {$chain - $step}] [expr {$chain + $step}]] {
                    if {$other < 0 || $other >= $chains} continue
                    if {[llength [known_positions $known [lindex $chain_members $other]]] >= 2
                        && [known_positions $known [lindex $chain_members $other] $port] ne ""} {
                        set donor $other
                        break
                    }
                }
            }
            if {$donor < 0} {
                utl::error FLW 42 "no flop that the resets clear is left for scan chain $chain"
            }
            set given [lindex $chain_members $donor]
            set positions [known_positions $known $given $port]
            set take [expr {$donor < $chain ? [lindex $positions end] : [lindex $positions 0]}]
            set flop [lindex $given $take]
            set given [lreplace $given $take $take [lindex $members end]]
            set members [lreplace $members end end $flop]
            lset chain_members $donor $given
            lset chain_members $chain $members
        }

        set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set members [lindex $chain_members $chain]

            # the known flop nearest the end of the chain moves to its end
            set last [lindex [known_positions $known $members] end]
            set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

            set previous [port_net scan_in\[$chain\]]
            set previous_port ""
            set previous_inst ""
            foreach member $members {
                lassign $member domain row along name inst port
                if {$previous_port ne "" && $port ne $previous_port} {
                    set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
                    lassign [$inst getLocation] x y
                    $latch setLocation $x $y
                    $latch setPlacementStatus PLACED
                    set latched [odb::dbNet_create $block scan_lockup_${chain}_q]
                    [$latch findITerm D] connect $previous
                    [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                    [$latch findITerm Q] connect $latched
                    set previous $latched
                    incr lockups
                }
                reconnect [$inst findITerm SI] $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block ${name}_scan_q]
                    [$inst findITerm QN] connect $previous
                }
                set previous_port $port
                set previous_inst $inst
            }

            # scan_out leaves its tie for the last flop of the chain
            set out [$block findBTerm scan_out\[$chain\]]
            set tied [$out getNet]
            $out disconnect
            if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
                set tie [[lindex [$tied getITerms] 0] getInst]
                odb::dbNet_destroy $tied
                odb::dbInst_destroy $tie
            }
            $out connect $previous
            puts $report "chain $chain [llength $members] [lindex $members 0 3] [lindex $members end 3]"
        }
        close $report
        global_connect
        puts "scan chains: $chains chains of $length to [expr {$length + ($longer > 0)}], $count flops, $lockups lockup latches"
    }

    stitch
}
