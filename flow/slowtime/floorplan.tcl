# DIE AND ROWS
set site_width 0.48
set row_height 3.78
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]

source flow/lib/tracks.tcl

# PARTITIONS
set block [ord::get_db_block]
for {set index 0} {$index < 4} {incr index} {
    set inst [$block findInst u_channel$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
        error "no partition u_channel$index"
    }
    set x [expr {$index * $partition_pitch}]
    place_macro -macro_name u_channel$index -location [list $x $partition_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# RECORD SRAMS
set srams [instances_of $sram_master]
if {[llength $srams] != 2} {
    error "expected two $sram_master instances, found [llength $srams]"
}
foreach inst $srams x $sram_x {
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# One halo for all blocks would take the rows of port buffers under the
# partitions and the two rows above them, so only the SRAMs get a keep-out.
cut_rows

# The channels between partitions are for routing only, and the rows that touch
# a partition's edge get no rail of their own from the grid, so all of them go.
set partition_height [microns [[[$block findInst u_channel0] getMaster] getHeight]]
set lowest [expr {$partition_y - $row_height}]
set highest [expr {$partition_y + $partition_height}]
foreach row [$block getRows] {
    set y [microns [lindex [$row getOrigin] 1]]
    if {$y > $lowest - 0.01 && $y < $highest + 0.01} {
        odb::dbRow_destroy $row
    }
}

# SOUTH PORT BUFFER ROW
# One row along the south edge takes the buffers of the rfft ports. It runs the
# whole die width, so its rails meet the TopMetal1 pairs in the channels, and
# its VDD rail lies one row below the partitions.
set row_site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == 0} {
        odb::dbRow_destroy $row
    }
}
odb::dbRow_create $block ROW_SOUTH $row_site 0 0 R0 HORIZONTAL $die_sites [dbu $site_width]

foreach inst $srams {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $sram_halo_x]}] [expr {[$box yMin] - [dbu $sram_halo_y]}] \
        [expr {[$box xMax] + [dbu $sram_halo_x]}] [expr {[$box yMax] + [dbu $sram_halo_y]}]
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# SOUTH PINS
# Each rfft{k}_* port stands right under the partition pin that it feeds.
set pin_length 1.0
set bottom_y [expr {$pin_length / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^rfft(\d)_(.*)$} $name -> index field]} {
        continue
    }
    set inst [$block findInst u_channel$index]
    set mterm [[$inst getMaster] findMTerm rfft_$field]
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set x [expr {[microns [lindex [$inst getOrigin] 0]] + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $bottom_y] -pin_size [list 0.24 $pin_length]
}

# PARTITION RESET STAGES
# Each partition's third reset stage sits in the lowest row over the partition,
# right above its core_rst_n pin, because the partition budgets only 3.0 ns for
# that input. It is fixed so that placement cannot pull it away.
set row_y [expr {$highest + $row_height}]
set row_index [expr {round($row_y / $row_height)}]
for {set index 0} {$index < 4} {incr index} {
    set partition [$block findInst u_channel$index]
    set box [[lindex [[[$partition getMaster] findMTerm core_rst_n] getMPins] 0] getBBox]
    set pin_x [expr {[microns [lindex [$partition getOrigin] 0]] + [microns [$box xMin]]}]
    foreach inst [$block getInsts] {
        if {![string match [format $reset_stage_pattern $index] [$inst getName]]} {
            continue
        }
        $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
        $inst setLocation [dbu [snap_down $pin_x $site_width]] [dbu $row_y]
        $inst setPlacementStatus FIRM
        puts "reset stage [$inst getName] at ([snap_down $pin_x $site_width], $row_y)"
    }
}

# WEST PINS
set x_west [expr {$pin_length / 2}]
set y $west_pin_start
foreach name {tx_frame_start tx_chirp_start tx_code[0] tx_code[1]} {
    place_pin -pin_name $name -layer $west_pin_layer -location [list $x_west $y] -pin_size [list $pin_length 0.24]
    set y [expr {$y + $west_pin_pitch}]
}

# NORTH PINS
set top_y [expr {$die_height - $pin_length / 2}]
place_pin -pin_name core_clk -layer $pin_layer -location [list $clock_pin_x $top_y] \
    -pin_size [list 0.24 $pin_length]

set north_ports {}
set x $det_pin_start
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[string match det_* $name]} {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $top_y] -pin_size [list 0.24 $pin_length]
        set x [expr {$x + $det_pin_pitch}]
    } elseif {![regexp {^(rfft\d_|tx_|core_clk$)} $name]} {
        lappend north_ports $name
    }
}
puts "pins: det_* from $det_pin_start to [expr {$x - $det_pin_pitch}]"
set usable [expr {$north_pin_end - $north_pin_start - 2 * $clock_pin_clearance}]
set north_pitch [snap_down [expr {$usable / [llength $north_ports]}] $site_width]
set x $north_pin_start
foreach name $north_ports {
    if {$x > $clock_pin_x - $clock_pin_clearance && $x < $clock_pin_x + $clock_pin_clearance} {
        set x [expr {$clock_pin_x + $clock_pin_clearance + $north_pitch}]
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x $top_y] -pin_size [list 0.24 $pin_length]
    set x [expr {$x + $north_pitch}]
}
puts "pins: [llength $north_ports] north at $north_pitch um"

# SCAN RETIMING FLOPS
# Each partition chain's two retiming flops stand under their scan pins, so
# that the func paths from and to those pins stay short.
# They are fixed before placement, a few rows deep because the pins are closer
# together than a flop is wide.
proc flop_behind {net direction} {
    foreach iterm [$net getITerms] {
        if {($direction eq "in") != [$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_df* $master]} {
            return $inst
        }
        if {[string match sg13g2_buf_* $master]} {
            set next [[$inst findITerm [expr {$direction eq "in" ? "X" : "A"}]] getNet]
            return [flop_behind $next $direction]
        }
    }
    return ""
}

# The places of release 1.3's port cells and their Metal1 pin wiring are held
# by blockages until the port cell stage puts those cells back after the tree.
source flow/slowtime/port_cells.tcl
source flow/lib/port_wiring.tcl
set port_reservations [port_reservation_boxes [read_port_table $port_cell_table]]
foreach box $port_reservations {
    odb::dbBlockage_create $block {*}$box
}
puts "port cells: [llength $port_reservations] places held"

proc port_place_free {boxes left bottom right top} {
    foreach box $boxes {
        lassign $box box_left box_bottom box_right box_top
        if {$left < $box_right && $box_left < $right && $bottom < $box_top && $box_bottom < $top} {
            return 0
        }
    }
    return 1
}

# They stand in the rows just below the lowest port cell, because the port
# cells' held pin wiring leaves the router no access to a flop among them.
set scan_pin_xs {}
foreach name $north_ports {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name]} {
        set box [[$block findBTerm $name] getBBox]
        lappend scan_pin_xs [$box xMin]
    }
}
set scan_left [expr {[tcl::mathfunc::min {*}$scan_pin_xs] - [dbu 20.0]}]
set scan_right [expr {[tcl::mathfunc::max {*}$scan_pin_xs] + [dbu 20.0]}]
set lowest_port_y [tcl::mathfunc::min {*}[lmap box $port_reservations {
    expr {[lindex $box 2] > $scan_left && [lindex $box 0] < $scan_right ? [microns [lindex $box 1]] : $die_height}
}]]
set retiming_rows 6
set top_row_y [expr {$lowest_port_y - $row_height}]
set row_ends [lrepeat $retiming_rows 0.0]
set retimed 0
foreach name $north_ports {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index] || $index > 15} {
        continue
    }
    set inst [flop_behind [[$block findBTerm $name] getNet] $direction]
    if {$inst eq ""} {
        error "no retiming flop behind $name"
    }
    set box [[$block findBTerm $name] getBBox]
    set pin_x [snap_down [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $site_width]
    set width [microns [[$inst getMaster] getWidth]]
    set placed 0
    for {set row 0} {$row < $retiming_rows} {incr row} {
        set y [expr {$top_row_y - $row * $row_height}]
        if {$pin_x >= [lindex $row_ends $row]
                && [port_place_free $port_reservations [dbu [expr {$pin_x - $site_width}]] [dbu $y] \
                    [dbu [expr {$pin_x + $width + $site_width}]] [dbu [expr {$y + $row_height}]]]} {
            $inst setOrient [expr {round($y / $row_height) % 2 ? "MX" : "R0"}]
            $inst setLocation [dbu $pin_x] [dbu $y]
            $inst setPlacementStatus FIRM
            lset row_ends $row [expr {$pin_x + $width + $site_width}]
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "no room for the retiming flop of $name in $retiming_rows rows"
    }
    incr retimed
}
if {$retimed != 32} {
    error "expected 32 scan retiming flops, placed $retimed"
}
puts "scan retiming: $retimed flops under their pins"
