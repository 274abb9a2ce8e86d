# Derates are left out, so that the figures are those of the tree itself.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(ROUTED_DEF)
# a level with constraints of its own (F0) names them in CLOCK_SDC
read_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics: extracted once, then read back at the other corner
if {[info exists ::env(ESTIMATE)]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    set spef $::env(SPEF)
    if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef

    # every clock net must carry parasitics: none of their drivers may be
    # in the timer's list of unannotated drivers
    report_parasitic_annotation -report_unannotated > $::env(SINKS_OUT).annotation
    set unannotated [dict create]
    set stream [open $::env(SINKS_OUT).annotation]
    foreach line [split [read $stream] "\n"] {
        dict set unannotated [string map {\\ ""} [string trim $line]] 1
    }
    close $stream
    set drivers {}
    foreach net [sta::find_all_clk_nets] {
        set iterm [$net getFirstOutput]
        if {$iterm ne "NULL"} {
            lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } else {
            foreach bterm [$net getBTerms] {
                lappend drivers [$bterm getName]
            }
        }
    }
    set missing [lmap driver $drivers {
        if {![dict exists $unannotated [string map {\\ ""} $driver]]} continue
        set driver
    }]
    puts "clock nets: [llength $drivers] drivers, [llength $missing] without parasitics"
    if {![llength $drivers] || [llength $missing]} {
        puts "FAIL: [llength $drivers] clock nets, [llength $missing] of them without parasitics\
            ([lindex $missing 0])"
        exit 1
    }
}

# the timer's own summary, which gives the source latency and a cross-check
foreach clock {clk clk_ctl} {
    report_clock_latency -clocks $clock -digits 3 > $::env(SINKS_OUT).$clock
}

set sinks [open $::env(SINKS_OUT) w]

# registers and lockup latches, then the macros' clock pins, which
# all_registers also returns. Clock gates are part of the tree.
set macros [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*"] -filter "name==clk"]
set macro_names [dict create]
foreach pin $macros {
    dict set macro_names [get_full_name $pin] 1
}
set registers [lmap pin [all_registers -clock_pins] {
    if {[dict exists $macro_names [get_full_name $pin]]} continue
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set pin
}]
foreach {kind pins} [list register $registers macro $macros] {
    foreach pin $pins {
        set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
        set arrival [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts $sinks [join [list $kind [get_full_name $pin] [join $clocks ,] $arrival $early] "\t"]
    }
}
close $sinks
puts "sinks: [llength $registers] register and [llength $macros] macro clock pins"

# launching clock pins of each memory, only when the lead is asked for
if {[info exists ::env(LAUNCHERS_OUT)]} {
    set launchers [open $::env(LAUNCHERS_OUT) w]
    set count 0
    set ports 0
    foreach pin $macros {
        set inputs [get_pins -of_objects [$pin instance] -filter "direction==input && name!=clk"]
        foreach start [get_fanin -to $inputs -flat -startpoints_only] {
            if {[$start is_top_level_port]} {
                incr ports
                continue
            }
            set clocks [lsort -unique [lmap clock [get_property $start clocks] {get_name $clock}]]
            puts $launchers [join [list [get_full_name $pin] [get_full_name $start] [join $clocks ,] \
                                       [get_property $start arrival_max_rise]] "\t"]
            incr count
        }
    }
    close $launchers
    puts "launchers: $count clock pins and $ports ports in the fanin of [llength $macros] macros"
}
