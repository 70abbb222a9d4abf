source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/port_cells.tcl
source flow/lib/port_wiring.tcl
set ::clock_tree_built 1
read_stage $build_dir/cts.odb $flow_corners
file mkdir $build_dir/reports
set block [ord::get_db_block]
set table [read_port_table $port_cell_table]

# The abstract keeps the table's pins, so a signal pin outside it is an error.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $table [$bterm getName]]} {
        error "port cell table: pin [$bterm getName] not in $port_cell_table"
    }
}

# HELD PLACES
# The floorplan's blockages over the port cells' places come off first.
set reservations [port_reservation_boxes $table]
set released 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $reservations} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
if {$released != [llength $reservations]} {
    error "port cells: $released of [llength $reservations] held places found"
}

# PORT CELLS
# Each pin's one cell takes the master, place and orientation of the table and
# is fixed there under dont_touch, with its pin net. Where the pin's net does
# not end on one buffer at the table's cell pin (new logic at the port), a
# buffer of the table's master goes between the pin and that logic.
set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set swapped 0
set moved 0
set inserted 0
dict for {pin entry} $table {
    lassign [lindex $entry 0] kind pin instance cell_pin master_name x y orient net_rule
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
        error "port cell table: no pin $pin"
    }
    set net [$bterm getNet]
    set master [[ord::get_db] findMaster $master_name]
    set iterms [$net getITerms]
    set cell ""
    if {[llength $iterms] == 1 && [[[lindex $iterms 0] getMTerm] getName] eq $cell_pin
            && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        set cell [[lindex $iterms 0] getInst]
        if {[$cell getMaster] ne $master} {
            $cell setDoNotTouch 0
            $cell swapMaster $master
            incr swapped
        }
    } else {
        incr inserted
        set cell [odb::dbInst_create $block $master port_cell_$inserted]
        set behind [odb::dbNet_create $block port_cell_${inserted}_net]
        $net setDoNotTouch 0
        # A load under dont_touch (a reset synchronizer's bypass) moves with the rest
        foreach iterm $iterms {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $behind
            $load setDoNotTouch $kept
        }
        [$cell findITerm $cell_pin] connect $net
        [$cell findITerm [expr {$cell_pin eq "A" ? "X" : "A"}]] connect $behind
    }
    if {[$cell getLocation] ne [list $x $y] || [$cell getOrient] ne [dict get $def_orients $orient]} {
        incr moved
    }
    # A clock root is FIRM from the tree stage and takes no new place until released
    $cell setPlacementStatus PLACED
    $cell setOrient [dict get $def_orients $orient]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    $net setDoNotTouch 1
}
if {$inserted > 0} {
    global_connect
}
puts "port cells: [dict size $table] pins, $swapped masters swapped, $moved cells placed anew, $inserted buffers inserted"

# KEEP-OUTS AND LEGALIZATION
set keep_outs [port_blockage_boxes $table]
foreach box $keep_outs {
    odb::dbBlockage_create $block {*}$box
}
puts "port cells: [llength $keep_outs] placement blockages under Metal1 pin wiring"
detailed_placement
check_placement -verbose

# PIN WIRING
dict for {pin entry} $table {
    set cell_row [lindex $entry 0]
    draw_port_wiring [[$block findBTerm $pin] getNet] [lindex $cell_row 8] [lindex $entry 1] 1
}
puts "port cells: [dict size $table] pin nets held as special wiring"

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $build_dir/ports.odb
write_def $build_dir/ports.def
