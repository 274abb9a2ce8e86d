namespace eval clock_report {
    # early and late arrival of the rising edge of clock at a pin, in ps
    proc arrival {pin clock scene} {
        sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            return [list $early $late]
        }
        return {}
    }

    # the registers whose outputs reach an input of the instance through
    # buffers and inverters alone
    proc launchers {inst} {
        set found {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
            set net [$iterm getNet]
            for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
                set driver ""
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} {
                        set driver $term
                    }
                }
                if {$driver eq ""} break
                set cell [$driver getInst]
                set master [[$cell getMaster] getName]
                if {[string match SDF* $master] || [string match DFF* $master]} {
                    dict set found [$cell getName] $cell
                    break
                }
                if {![regexp {^(BUF|INV|HB)} $master]} break
                set net [[$cell findITerm A] getNet]
            }
        }
        return [dict values $found]
    }

    # clock pins of the registers and memories of a clock; clock gates are
    # no sinks
    proc clock_sinks {clock} {
        set pins {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {![string match ICG* [get_property [$pin instance] ref_name]]} {
                lappend pins $pin
            }
        }
        return $pins
    }

    proc on_macro {pin} {
        [[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock
    }

    # mean latency of a clock's registers at a corner
    proc mean_latency {clock scene} {
        set total 0.0
        set count 0
        foreach pin [clock_sinks $clock] {
            if {[on_macro $pin]} continue
            set times [arrival $pin $clock $scene]
            if {![llength $times]} continue
            set total [expr {$total + [tcl::mathop::+ {*}$times] / 2.0}]
            incr count
        }
        expr {$count ? $total / $count : 0.0}
    }

    proc spread {values} {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high
    }

    # Latency is the midpoint of the early and late arrival, as sign-off
    # takes it; the late arrival and the slew are the worst ones.
    proc write {file {label ""}} {
        set out [open $file w]
        puts $out "clock tree $label (ps; latency is the midpoint of early and late arrival)"
        set scenes [lmap scene [sta::scenes] { $scene name }]
        foreach clock {clk clk_ctl} {
            set pins [clock_sinks $clock]
            foreach scene $scenes {
                set registers {}
                set macros {}
                set late 0.0
                set late_pin ""
                set slew 0.0
                set slew_pin ""
                foreach pin $pins {
                    set times [arrival $pin $clock $scene]
                    if {![llength $times]} continue
                    lassign $times early latest
                    set mid [expr {($early + $latest) / 2.0}]
                    if {[on_macro $pin]} {
                        lappend macros $mid
                    } else {
                        lappend registers $mid
                    }
                    if {$latest > $late} {
                        set late $latest
                        set late_pin [get_full_name $pin]
                    }
                    set pin_slew [get_property $pin slew_max]
                    if {$pin_slew > $slew} {
                        set slew $pin_slew
                        set slew_pin [get_full_name $pin]
                    }
                }
                if {![llength $registers]} {
                    puts $out "$clock $scene: no register is reached"
                    continue
                }
                lassign [spread $registers] low mean high
                set line [format "%-8s %-5s registers %5d latency %6.1f to %6.1f, mean %6.1f, skew %5.1f" \
                              $clock $scene [llength $registers] $low $high $mean [expr {$high - $low}]]
                if {[llength $macros]} {
                    lassign [spread $macros] macro_low macro_mean macro_high
                    set all_low [expr {min($low, $macro_low)}]
                    set all_high [expr {max($high, $macro_high)}]
                    append line [format "  memories %2d %6.1f to %6.1f  skew of all sinks %5.1f" \
                                     [llength $macros] $macro_low $macro_high [expr {$all_high - $all_low}]]
                }
                puts $out $line
                puts $out [format "         latest arrival %6.1f at %s" $late $late_pin]
                puts $out [format "         clock-pin slew %6.1f at %s" $slew $slew_pin]
            }
        }

        puts $out ""
        puts $out "memory clock pins against their launching registers (late arrival; lead = earliest launcher - memory)"
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set name [$inst getName]
            set line [format "%-44s" $name]
            foreach scene $scenes {
                set own [lindex [arrival [get_pins $name/clk] clk $scene] 1]
                set first ""
                foreach cell [launchers $inst] {
                    set times [arrival [get_pins [$cell getName]/CLK] clk $scene]
                    if {![llength $times]} continue
                    set time [lindex $times 1]
                    if {$first eq "" || $time < $first} {
                        set first $time
                    }
                }
                if {$own eq "" || $first eq ""} {
                    append line "  $scene: not timed"
                } else {
                    append line [format "  %s: memory %6.1f launcher %6.1f lead %6.1f" $scene $own $first [expr {$first - $own}]]
                }
            }
            puts $out $line
        }
        close $out
    }
}
