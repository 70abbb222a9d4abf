# TREE SETTINGS
set clock_fanout 8
set clock_max_skew 0.25
set clock_tap_tolerance 0.1
# The routed top's equivalence check found no partner for clones of the
# combiner's entry gates and ended undecided, so the top keeps its gates whole.
set clone_clock_gates 0

# H-TREE
# The H runs on Metal5 along the lowest rows of the strip, east of the record
# SRAMs, with its centre midway between the four partition clock pins. Each
# drop buffer stands in the lowest row over its partition, right above the
# pin, and drops on Metal4. The strip's registers hang on eight taps along the
# strip.
set row_h 1258.74               ;# row 333, the third row of the strip
set row_drop 1247.40            ;# row 330, lowest row over the partitions
set drop_x [lmap index {0 1 2 3} {expr {$index * $partition_pitch + 1010.40}}]
set strip_segments 8
set segment_width [expr {$die_sites * 0.48 / $strip_segments}]

set core_nodes [list \
    [list root     ""       trunk sg13g2_buf_16 2487.36 1387.26] \
    [list h_centre root     trunk sg13g2_buf_16 [expr {([lindex $drop_x 1] + [lindex $drop_x 2]) / 2}] $row_h] \
    [list h_west   h_centre trunk sg13g2_buf_16 [expr {([lindex $drop_x 0] + [lindex $drop_x 1]) / 2}] $row_h] \
    [list h_east   h_centre trunk sg13g2_buf_16 [expr {([lindex $drop_x 2] + [lindex $drop_x 3]) / 2}] $row_h] \
]
foreach index {0 1 2 3} {
    lappend core_nodes [list drop_$index [expr {$index < 2 ? "h_west" : "h_east"}] trunk sg13g2_buf_8 \
        [lindex $drop_x $index] $row_drop]
}
for {set segment 0} {$segment < $strip_segments} {incr segment} {
    lappend core_nodes [list strip_$segment [expr {$segment < $strip_segments / 2 ? "h_west" : "h_east"}] tap \
        sg13g2_buf_8 sinks sinks]
}

# host_clk enters through a buffer at its pin and runs as trunk to one tap at
# the register port. Without the buffer, the pin carried 790 um of wire, which
# a timing view's lumped pin load can't show.
set host_nodes {
    {host_root "" trunk sg13g2_buf_8 pin pin}
    {host_port host_root tap sg13g2_buf_8 sinks sinks}
}
set clock_trunks [list core_clk $core_nodes host_clk $host_nodes]

proc sink_node {clock iterm x y} {
    global segment_width strip_segments
    if {$clock eq "host_clk"} {
        return host_port
    }
    set inst [$iterm getInst]
    if {[regexp {^u_channel(\d)$} [$inst getName] -> index]} {
        return drop_$index
    }
    return strip_[expr {min(int($x / $segment_width), $strip_segments - 1)}]
}
