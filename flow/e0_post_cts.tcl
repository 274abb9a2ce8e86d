# E0 after the clock tree: D0's steps (flow/d0_post_cts.tcl), with the
# buffers at the signal ports held through their repair.
#
# Placement buffers every signal port that meets a cell, and its repair may
# turn the buffer into an inverter. In E0's layout from commit 868d1b1 the
# repair after the tree removed the buffer of dw_tready, so that the port met
# an AND gate directly. Every buffer or inverter that a signal port's net
# meets is set dont_touch first; after the repair each such port must still
# meet one, and a port that does not fails the stage.

namespace eval port_buffers {
    # the signal ports that meet a cell: clocks and supplies are left to the
    # tree and the grid, and a port whose net meets no cell (an ignored
    # address or data bit) needs no buffer
    proc ports {block} {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND CLOCK} || $name in {clk clk_ctl}} {
                continue
            }
            set net [$bterm getNet]
            if {$net eq "NULL" || ![llength [$net getITerms]]} {
                continue
            }
            lappend found $bterm
        }
        return $found
    }

    # the buffers and inverters on a port's net
    proc buffers {bterm} {
        set found {}
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend found $inst
            }
        }
        return $found
    }
}

set block [ord::get_db_block]
set held 0
set bare {}
foreach bterm [port_buffers::ports $block] {
    set insts [port_buffers::buffers $bterm]
    if {![llength $insts]} {
        lappend bare [$bterm getName]
        continue
    }
    foreach inst $insts {
        set_dont_touch [get_cells [$inst getName]]
        incr held
    }
}
puts [format "port buffers: %d held dont_touch before the repair; ports without one: %s" \
          $held [expr {[llength $bare] ? [join $bare] : "none"}]]

source $::env(NBU_FLOW_DIR)/d0_post_cts.tcl

set bare {}
foreach bterm [port_buffers::ports $block] {
    if {![llength [port_buffers::buffers $bterm]]} {
        lappend bare [$bterm getName]
    }
}
if {[llength $bare]} {
    error "port buffers: [llength $bare] signal ports meet no buffer after the repair: [join $bare]"
}
puts "port buffers: every signal port meets a buffer after the repair"
