# F0's macro places: E0's north-west columns of row buffer and gamma store,
# and the accumulators as two facing pairs of 256x256 over channels of
# NBU_ACC_CHANNEL, flush with the east core edge. Each facing pair turns its
# pin edges to a channel that opens south, with clk, addr_in, we_in and ce_in
# at the mouth: R180 west of the channel, MX east of it. The history pair
# stands under the back between the two accumulator pairs, and
# NBU_CHANNEL_OPEN is the share of each channel's rows, from its head down,
# that is left open to cells. The sizing is in the specification, section
# "Memory derivative F0".
namespace eval f0_macro_row {
    variable block [ord::get_db_block]
    variable dbu [expr {double([$block getDbUnitsPerMicron])}]
    variable halo $::env(NBU_MACRO_HALO)
    variable channel $::env(NBU_MACRO_CHANNEL)
    variable history_channel $::env(NBU_HISTORY_CHANNEL)
    variable back_gap $::env(NBU_MACRO_GAP)
    variable acc_channel $::env(NBU_ACC_CHANNEL)
    variable acc_back_gap $::env(NBU_ACC_BACK_GAP)
    variable channel_open $::env(NBU_CHANNEL_OPEN)

    variable core [$block getCoreArea]
    variable core_x0 [expr {[$core xMin] / $dbu}]
    variable core_y0 [expr {[$core yMin] / $dbu}]
    variable core_x1 [expr {[$core xMax] / $dbu}]
    variable core_y1 [expr {[$core yMax] / $dbu}]
    variable site [[lindex [$block getRows] 0] getSite]
    variable site_width [expr {[$site getWidth] / $dbu}]
    variable row_height [expr {[$site getHeight] / $dbu}]
    variable tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
    variable track_start [expr {[lindex $tracks 0] / $dbu}]
    variable track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]

    proc macros_of {master {pattern .}} {
        variable block
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
                lappend found [list [$inst getName] $inst]
            }
        }
        return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
    }

    proc size_of {inst} {
        variable dbu
        set master [$inst getMaster]
        list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]
    }

    # site grid positions at or after x, or at or before it
    proc snap_up {x} {
        variable core_x0
        variable site_width
        expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}
    }

    proc snap_down {x} {
        variable core_x0
        variable site_width
        expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}
    }

    # The highest row position at or below y from which the clk pin of a
    # macro flipped in y lies on an M4 track, so that every pin of the edge does.
    proc snap_y {inst y} {
        variable core_y0
        variable row_height
        variable track_start
        variable track_pitch
        variable dbu
        lassign [size_of $inst] width height
        set pin [[lindex [[[$inst getMaster] findMTerm clk] getMPins] 0] getBBox]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        set row [expr {int(floor(($y - $core_y0) / $row_height + 1e-6))}]
        for {set step 0} {$step < 64} {incr step} {
            set candidate [expr {$core_y0 + ($row - $step) * $row_height}]
            set offset [expr {fmod($candidate + $height - $pin_y - $track_start, $track_pitch)}]
            if {$offset < 0.0005 || $track_pitch - $offset < 0.0005} {
                return $candidate
            }
        }
        utl::error FLW 10 "no row position puts the pins of [$inst getName] on M4 tracks"
    }

    proc place_one {inst x y orient} {
        variable halo
        variable dbu
        set y [snap_y $inst $y]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        if {[$inst getHalo] eq "NULL"} {
            set margin [expr {round($halo * $dbu)}]
            odb::dbBox_create $inst $margin $margin $margin $margin
        }
        return [list $x $y]
    }

    # A facing pair, the west macro from x and the east one at least gap
    # further than its east edge, or with its east edge at x and the west
    # one at least gap before. Returns the channel as {x0 y0 x1 y1}.
    proc place_pair {left right x y gap {from west}} {
        lassign [size_of $left] width height
        if {$from eq "west"} {
            set left_x [snap_up $x]
            set right_x [snap_up [expr {$left_x + $width + $gap}]]
        } else {
            set right_x [snap_down [expr {$x - $width}]]
            set left_x [snap_down [expr {$right_x - $gap - $width}]]
        }
        lassign [place_one $left $left_x $y R180] left_x left_y
        lassign [place_one $right $right_x $y MX] right_x right_y
        list [expr {$left_x + $width}] $left_y $right_x [expr {$left_y + $height}]
    }

    # soft blockage over a channel, inside the halos, but for the share of
    # its rows at the head that is left open
    proc block_channel {x0 y0 x1 y1 {open 0.0}} {
        variable halo
        set inner_x0 [expr {$x0 + $halo}]
        set inner_x1 [expr {$x1 - $halo}]
        set y1 [expr {$y1 - $open * ($y1 - $y0)}]
        if {$inner_x1 > $inner_x0 && $y1 > $y0} {
            create_blockage -region [list $inner_x0 $y0 $inner_x1 $y1] -soft
        }
    }

    proc place_all {} {
        variable core_x0
        variable core_x1
        variable core_y1
        variable channel
        variable history_channel
        variable back_gap
        variable acc_channel
        variable acc_back_gap
        variable channel_open
        variable dbu

        set row_buffer [macros_of fakeram_256x64 row_buf]
        set gamma_store [macros_of fakeram_256x64 gamma]
        set accumulators [macros_of fakeram7_256x256]
        set history [macros_of fakeram7_256x32]
        if {[llength $row_buffer] != 4 || [llength $gamma_store] != 4 || [llength $accumulators] != 4
            || [llength $history] != 2} {
            utl::error FLW 11 "macros found: [llength $row_buffer] row buffer, [llength $gamma_store]\
                gamma, [llength $accumulators] accumulator, [llength $history] history"
        }

        # north-west: gamma store on top, row buffer below, two pairs each
        lassign [size_of [lindex $row_buffer 0]] width height
        set x $core_x0
        foreach pair {0 1} {
            set upper [place_pair [lindex $gamma_store [expr {2 * $pair}]] \
                           [lindex $gamma_store [expr {2 * $pair + 1}]] \
                           $x [expr {$core_y1 - $height}] $channel]
            set lower [place_pair [lindex $row_buffer [expr {2 * $pair}]] \
                           [lindex $row_buffer [expr {2 * $pair + 1}]] \
                           $x [expr {[lindex $upper 1] - $height}] $channel]
            block_channel [lindex $lower 0] [lindex $lower 1] [lindex $upper 2] [lindex $upper 3] $channel_open
            set x [expr {[lindex $upper 2] + $width + $back_gap}]
        }

        # north-east: accumulator banks in order, two pairs, flush with the east edge
        lassign [size_of [lindex $accumulators 0]] width height
        set x $core_x1
        foreach pair {1 0} {
            set box [place_pair [lindex $accumulators [expr {2 * $pair}]] \
                         [lindex $accumulators [expr {2 * $pair + 1}]] \
                         $x [expr {$core_y1 - $height}] $acc_channel east]
            block_channel {*}$box $channel_open
            set x [expr {[lindex $box 0] - $width - $acc_back_gap}]
            if {$pair == 1} {
                # the back between the two pairs
                set junction $x
            }
        }
        set east_bottom [lindex $box 1]

        # history pair against the south edge of the accumulator row, centred
        # under the back between the two pairs
        lassign [size_of [lindex $history 0]] width height
        block_channel {*}[place_pair [lindex $history 0] [lindex $history 1] \
                              [expr {$junction - $history_channel / 2.0 - $width}] \
                              [expr {$east_bottom - $height}] $history_channel]

        foreach inst [concat $row_buffer $gamma_store $accumulators $history] {
            set box [$inst getBBox]
            puts [format "macro %-44s %-16s %-4s %8.3f %8.3f" [$inst getName] \
                      [[$inst getMaster] getName] [$inst getOrient] \
                      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
        }
    }

    place_all
}
