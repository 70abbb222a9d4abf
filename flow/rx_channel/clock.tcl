# TREE SETTINGS
set clock_fanout 8
set clock_max_skew 0.25
set sram_lead_window {0.9 1.1}     ;# SRAM clock ahead of the logic's mean arrival, ns
set clock_tap_tolerance 0.1

# REGIONS
set column_east 784.48
set band_south 128.52
set band_north 1102.32
set channel_low {319.86 419.58}
set channel_high {811.26 910.98}
set east_splits {372.0 616.0 859.0}

# TRUNK
# The spine runs on Metal4 down the east region from the pin at x = 1010.40 um.
# Each level buffer feeds the taps of its part of the block, on Metal5 where
# they lie in a pin channel or band to the west. The bank nodes hang on the
# root, because a level buffer's branch reached the banks only 0.73 ns ahead
# of the registers, short of the lead that a read needs at 7.14 ns.
set spine_x 1010.40
set clock_trunks [list core_clk [list \
    [list root        ""          trunk sg13g2_buf_16 $spine_x 1226.34] \
    [list level_north root        trunk sg13g2_buf_8  $spine_x 1167.02] \
    [list level_high  root        trunk sg13g2_buf_16 $spine_x 861.84] \
    [list level_low   root        trunk sg13g2_buf_16 $spine_x 370.44] \
    [list level_south root        trunk sg13g2_buf_8  $spine_x 64.26] \
    [list north_west  level_north tap   sg13g2_buf_8  sinks sinks] \
    [list north_east  level_north tap   sg13g2_buf_8  sinks sinks] \
    [list channel_high level_high tap   sg13g2_buf_8  sinks sinks] \
    [list east_4      level_high  tap   sg13g2_buf_8  sinks sinks] \
    [list east_3      level_high  tap   sg13g2_buf_8  sinks sinks] \
    [list banks_high  root        sram  sg13g2_buf_8  sinks sinks] \
    [list channel_low level_low   tap   sg13g2_buf_8  sinks sinks] \
    [list east_2      level_low   tap   sg13g2_buf_8  sinks sinks] \
    [list east_1      level_low   tap   sg13g2_buf_8  sinks sinks] \
    [list banks_low   root        sram  sg13g2_buf_8  sinks sinks] \
    [list south_west  level_south tap   sg13g2_buf_8  sinks sinks] \
    [list south_east  level_south tap   sg13g2_buf_8  sinks sinks] \
]]

proc sink_node {clock iterm x y} {
    global column_east band_south band_north channel_low channel_high east_splits
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [expr {$y > [lindex $channel_high 0] - 1.0 ? "banks_high" : "banks_low"}]
    }
    set side [expr {$x < $column_east ? "west" : "east"}]
    if {$y >= $band_north} {
        return north_$side
    }
    if {$y < $band_south} {
        return south_$side
    }
    if {$side eq "east"} {
        set index 1
        foreach split $east_splits {
            if {$y >= $split} {
                incr index
            }
        }
        return east_$index
    }
    # West of the spine, between the bands, only the pin channels hold cells.
    set middle [expr {([lindex $channel_low 1] + [lindex $channel_high 0]) / 2}]
    return [expr {$y > $middle ? "channel_high" : "channel_low"}]
}
