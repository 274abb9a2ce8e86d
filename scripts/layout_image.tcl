foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

namespace eval layout_image {
    variable block [ord::get_db_block]
    variable dbu [expr {double([$block getDbUnitsPerMicron])}]

    # bounding box in um of the pins whose names match the patterns
    proc pin_span {patterns} {
        variable block
        variable dbu
        set xs {}
        set ys {}
        foreach bterm [$block getBTerms] {
            foreach pattern $patterns {
                if {![string match $pattern [$bterm getName]]} continue
                set box [$bterm getBBox]
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
                break
            }
        }
        if {![llength $xs]} {
            error "no pin matches $patterns"
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        return [lmap value [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] {
            expr {$value / $dbu}
        }]
    }

    proc label_pins {text patterns anchor} {
        variable block
        variable dbu
        lassign [pin_span $patterns] x0 y0 x1 y1
        set die [$block getDieArea]
        set inset 3.0
        switch $anchor {
            left {
                set position [list [expr {[$die xMin] / $dbu + $inset}] [expr {($y0 + $y1) / 2}]]
            }
            right {
                set position [list [expr {[$die xMax] / $dbu - $inset}] [expr {($y0 + $y1) / 2}]]
            }
            bottom {
                set position [list [expr {($x0 + $x1) / 2}] [expr {[$die yMin] / $dbu + $inset}]]
            }
        }
        add_label -position $position -anchor "$anchor center" -color white -size 11 $text
    }

    # The label of a group goes at its middle, where the backs of a macro
    # pair meet, or under the group where its macros are too narrow.
    proc label_macros {text pattern place} {
        variable block
        variable dbu
        set boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength $boxes]} {
            error "no macro matches $pattern"
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        if {$place eq "below"} {
            add_label -position [list $x [expr {$y0 / $dbu - 1.0}]] -anchor "top center" -color white -size 10 $text
        } else {
            add_label -position [list $x [expr {($y0 + $y1) / 2.0 / $dbu}]] -anchor center -color black -size 10 $text
        }
    }

    proc draw {} {
        variable block
        variable dbu

        # routing, supplies and filler hidden, so the floorplan shows
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Instances/Names" visible false
        gui::set_display_controls "Blockages/*" visible false

        # spare cells in yellow (highlight group 1), logic cells in blue (7);
        # with IMAGE_MARK, the cells whose names match one of its patterns
        # in red (group 0), each with a ring round it, and IMAGE_MARK_LABEL
        # in the key
        set marks [expr {[info exists ::env(IMAGE_MARK)] ? $::env(IMAGE_MARK) : ""}]
        set marked 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set mark 0
            foreach pattern $marks {
                if {[string match $pattern [$inst getName]]} {
                    set mark 1
                }
            }
            if {$mark} {
                gui::highlight_inst [$inst getName] 0
                set box [$inst getBBox]
                add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color red -size 14 "o"
                incr marked
            } elseif {[string match spare_* [$inst getName]]} {
                gui::highlight_inst [$inst getName] 1
            } elseif {[$master getType] eq "CORE"} {
                gui::highlight_inst [$inst getName] 7
            }
        }

        label_pins "row stream" {row_*} left
        label_pins "dx stream" {dx_*} right
        label_pins "dw stream" {dw_*} right
        label_pins "scan" {scan_*} bottom
        label_pins "clocks" {clk clk_ctl rst_n} bottom
        label_pins "control" {ctl_*} bottom

        label_macros "row buffer" {u_row_buf.*} inside
        label_macros "gamma" {u_gamma_buf.*} inside
        label_macros "accumulators" {u_grad_acc.*} inside
        label_macros "amax history" {u_scale.*} below

        # key above the die, in the colours of the two highlight groups
        set die [$block getDieArea]
        set top [expr {[$die yMax] / $dbu + 0.5}]
        set left [expr {[$die xMin] / $dbu}]
        add_label -position [list $left $top] -anchor "bottom left" -color "#8080ff" -size 10 "logic cells"
        add_label -position [list [expr {$left + 40}] $top] -anchor "bottom left" -color yellow -size 10 "spare clusters"
        if {[llength $marks]} {
            if {!$marked} {
                error "no cell matches $marks"
            }
            add_label -position [list [expr {$left + 90}] $top] -anchor "bottom left" -color red -size 10 \
                "$::env(IMAGE_MARK_LABEL) ($marked)"
        }

        # save_image only warns when it cannot write, so the file is checked
        gui::fit
        file delete -force $::env(IMAGE_PNG)
        save_image -resolution [expr {[$die dx] / $dbu / $::env(IMAGE_WIDTH)}] $::env(IMAGE_PNG)
        if {![file exists $::env(IMAGE_PNG)]} {
            error "no image written to $::env(IMAGE_PNG)"
        }
    }
}

# The highlights and labels need the layout viewer, which only runs inside
# gui::show, even with an offscreen display.
gui::show layout_image::draw false
