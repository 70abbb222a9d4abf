source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
read_stage $build_dir/placed.odb $flow_corners
file mkdir $build_dir/reports
source [file dirname [flow_setting GRADE1_TCL build/grade1/grade1.tcl]]/trunk_ndr.tcl
set block [ord::get_db_block]

# SCAN-ENABLE TREE
# Timing repair can leave the scan-enable net strung through buffers whose
# loads lie far apart, which breaks the slew limit in shift mode. A level can
# have that tree taken down to the port's net here, and the repair below then
# buffers it again by location.
proc flatten_buffer_tree {root} {
    set sinks {}
    set doomed {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend doomed $inst
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $doomed {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return [list [llength $doomed] [llength $sinks]]
}

if {[info exists scan_enable_rebuild] && $scan_enable_rebuild} {
    set net [[$block findBTerm $scan_enable] getNet]
    lassign [flatten_buffer_tree $net] removed sinks
    puts "scan enable: $removed buffers removed, $sinks loads on [$net getName]"
}

# Centre of a port's pin, pulled into the core by a cell's width and a row.
proc pin_site {bterm} {
    set block [$bterm getBlock]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {min(max($x, [microns [$core xMin]]), [microns [$core xMax]] - 10.0)}]
    set y [expr {min(max($y, [microns [$core yMin]]), [microns [$core yMax]] - 3.78)}]
    return [list $x $y]
}

proc place_cell {inst x y} {
    set row [expr {round($y / 3.78)}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [dbu [snap_down $x 0.48]] [dbu [expr {$row * 3.78}]]
    $inst setPlacementStatus PLACED
}

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. At the top, the south
# ports' buffers land in the row under their partition.
buffer_ports -inputs -outputs

# An input's buffer stays at its pin, where timing repair would otherwise swap
# it for cells far inside. The wire behind a pin then stays short, so the
# lumped pin load of a timing view agrees with the routed port.
foreach inst [$block getInsts] {
    if {[regexp {^input\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Placement's repair may have buffered an input before the port buffers went
# in, far from the pin, and inputs under case analysis get no port buffer. A
# level with input_buffers_at_pins gives each input one buffer, moves it to
# the pin and keeps it there.
if {[info exists input_buffers_at_pins] && $input_buffers_at_pins} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set added 0
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set first [[lindex $loads 0] getInst]
        if {[llength $loads] > 1 || [[$first getMaster] isBlock]} {
            incr added
            set first [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] input_pin_$added]
            set behind [odb::dbNet_create $block input_pin_${added}_net]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $behind
            }
            [$first findITerm A] connect $net
            [$first findITerm X] connect $behind
        }

        lassign [pin_site $bterm] x y
        lassign [$first getLocation] old_x old_y
        if {[$first getPlacementStatus] eq "NONE" || abs([microns $old_x] - $x) + abs([microns $old_y] - $y) > 20.0} {
            place_cell $first $x $y
            incr moved
        }
        $first setDoNotTouch 1
        $net setDoNotTouch 1
    }
    global_connect
    puts "input buffers: $added added, $moved moved to their pins"
}
detailed_placement

# TRUNK NODES
# flow/LEVEL/clock.tcl gives each clock's nodes as {name parent kind cell x y}.
# A trunk node drives a trunk net, a tap node the root of a leaf tree, and an
# sram node the clock pins of its SRAMs directly. x and y may be "sinks", for
# the centroid of the sinks that the level's sink_node picks for the node, or
# "pin", for the clock's port pin, in the nearest row inside the core.
source flow/$::env(LEVEL)/clock.tcl

# GATE CLONES
# A clock gate whose registers lie under several nodes gets a clone for each
# further node with at least clone_minimum of them, at their centroid, with
# the same enables. Each gated tree then stays under one node and its gate
# hangs on that node like a register. With the trunk rule down to the last
# buffer level, trees that ran from gates in the east region into both pin
# channels took the channels' Metal5 at double width, and the global route
# overflowed at the channel edges. A level whose clock settings set
# clone_clock_gates to 0 keeps one gate for each enable.
set clone_minimum 8
set gate_clones 0
set clone_clocks [expr {[info exists clone_clock_gates] && !$clone_clock_gates ? {} : [dict keys $clock_trunks]}]
foreach clock $clone_clocks {
    set port_net [[$block findBTerm $clock] getNet]
    foreach gate_pin [$port_net getITerms] {
        set gate [$gate_pin getInst]
        if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]] || [[$gate_pin getMTerm] getName] ne "CLK"} {
            continue
        }
        lassign [$gate_pin getAvgXY] found x y
        set home [sink_node $clock $gate_pin [microns $x] [microns $y]]
        set gated [[$gate findITerm GCLK] getNet]
        set groups [dict create]
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                dict lappend groups [sink_node $clock $iterm [microns $x] [microns $y]] $iterm
            }
        }
        dict for {node members} $groups {
            if {$node eq $home || [llength $members] < $clone_minimum} {
                continue
            }
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$node"]
            foreach pin {GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm CLK] connect $port_net
            set net [odb::dbNet_create $block "[$gated getName]_$node"]
            $net setSigType [$gated getSigType]
            [$clone findITerm GCLK] connect $net
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $members {
                lassign [$iterm getAvgXY] found px py
                set sum_x [expr {$sum_x + [microns $px]}]
                set sum_y [expr {$sum_y + [microns $py]}]
                $iterm disconnect
                $iterm connect $net
            }
            place_cell $clone [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $clone setDoNotTouch [$gate isDoNotTouch]
            incr gate_clones
            puts "clock gate [$gate getName]: clone for $node with [llength $members] registers"
        }
    }
}
global_connect
detailed_placement
puts "clock gates: $gate_clones clones"


set trunk_nets {}
set tap_nets {}
set sram_nets {}
set trunk_cells {}
set clock_taps [dict create]
set block_clock_pins [dict create]
foreach {clock nodes} $clock_trunks {
    set port_net [[$block findBTerm $clock] getNet]
    lappend trunk_nets [$port_net getName]

    # Sinks by node, read before the trunk changes the net.
    set sinks [dict create]
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set node [sink_node $clock $iterm [microns $x] [microns $y]]
        dict lappend sinks $node $iterm
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
            dict lappend block_clock_pins $clock "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }

    # Nodes that drive nothing are left out, and so are trunk nodes whose
    # nodes below are all left out.
    set used [dict create]
    foreach node [lreverse $nodes] {
        lassign $node name parent
        if {[dict exists $sinks $name] || [dict exists $used $name]} {
            dict set used $name 1
            dict set used $parent 1
        } else {
            puts "clock node $name: nothing to drive, left out"
        }
    }

    set output_net [dict create]
    foreach node $nodes {
        lassign $node name parent kind cell x y
        if {![dict exists $used $name]} {
            continue
        }
        if {$x eq "pin"} {
            lassign [pin_site [$block findBTerm $clock]] x y
        } elseif {$x eq "sinks"} {
            set sum_x 0.0
            set sum_y 0.0
            set members [dict get $sinks $name]
            foreach iterm $members {
                lassign [$iterm getAvgXY] found px py
                set sum_x [expr {$sum_x + [microns $px]}]
                set sum_y [expr {$sum_y + [microns $py]}]
            }
            set x [expr {$sum_x / [llength $members]}]
            set y [expr {$sum_y / [llength $members]}]
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clock_$name"]
        place_cell $inst $x $y
        set input [expr {$parent eq "" ? $port_net : [dict get $output_net $parent]}]
        [$inst findITerm A] connect $input
        set net [odb::dbNet_create $block ${clock}_${kind}_$name]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        dict set output_net $name $net
        dict set node_cell [$net getName] $inst
        lappend trunk_cells $inst
        switch $kind {
            trunk { lappend trunk_nets [$net getName] }
            tap {
                lappend tap_nets [$net getName]
                dict lappend clock_taps $clock [$net getName]
            }
            sram { lappend sram_nets [$net getName] }
        }
        puts [format "clock node %s (%s, %s) at (%.2f, %.2f) from %s" $name $kind $cell $x $y \
            [expr {$parent eq "" ? $clock : $parent}]]
    }

    dict for {node members} $sinks {
        if {![dict exists $output_net $node]} {
            error "sink_node gave $node, which is no node of $clock"
        }
        foreach iterm $members {
            $iterm disconnect
            $iterm connect [dict get $output_net $node]
        }
        puts "clock node $node: [llength $members] sinks"
    }
}

detailed_placement

# TRUNK RULE
foreach name $trunk_nets {
    assign_ndr -ndr $grade1_trunk_rule -net $name
}
route_nets_on_layers [join $grade1_trunk_layers -] [get_nets $trunk_nets]

# LEAF TREES
# Gated clocks get a tree only when their nets are listed with the taps.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
        }
    }
}
# The Liberty fanout limit binds the tree too.
set_max_fanout $clock_fanout [current_design]

# Gated nets go first, so that each tap's tree is built with the latency
# behind its gates already known.
clock_tree_synthesis -clk_nets [concat $gated_nets $tap_nets] -sink_clustering_size $clock_fanout \
    -apply_ndr none -max_skew $clock_max_skew

# Trunk and SRAM branch cells stay where they are, and repairs leave them.
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach name [concat $trunk_nets $sram_nets] {
    [$block findNet $name] setDoNotTouch 1
}

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints held
estimate_parasitics -placement

# DELAY AHEAD OF A NODE
# Delay cells go between a node's buffer and the net that feeds it, so that
# the node's own wire keeps a sharp edge. Each cell is taken for an excess
# over its first number, and adds about 0.65, 0.3 or 0.14 ns at the slow corner.
set delay_cells {{0.65 sg13g2_dlygate4sd3_1} {0.3 sg13g2_dlygate4sd1_1} {0.0 sg13g2_buf_2}}

proc delay_ahead {driver excess name} {
    foreach choice $::delay_cells {
        lassign $choice least cell
        if {$excess > $least} {
            break
        }
    }
    set feed [[$driver findITerm A] getNet]
    set held [list [$driver isDoNotTouch] [$feed isDoNotTouch]]
    set box [$driver getBBox]
    $driver setDoNotTouch 0
    $feed setDoNotTouch 0
    insert_buffer -buffer_cell $cell -load_pins [list "[$driver getName]/A"] -buffer_name $name -net_name $name \
        -location [list [microns [$box xMin]] [microns [$box yMin]]]
    $driver setDoNotTouch [lindex $held 0]
    $feed setDoNotTouch [lindex $held 1]
    if {[lindex $held 0]} {
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ::trunk_cells [$iterm getInst]
            }
        }
    }
    estimate_parasitics -placement
}

proc mean_arrival {pins {clock core_clk}} {
    set arrivals [lmap pin $pins {clock_pin_arrival $pin slow $clock}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# TAP BALANCE
# Each tree is balanced on its own, so taps whose registers arrive early are
# delayed towards the latest tap, as it stands before any delay. Where a clock
# also enters hardened blocks, the taps wait for the block pins' arrival plus
# the latency inside the block that its timing view gives.
set clock_registers [dict create]
dict for {clock nets} $clock_taps {
    set floor 0.0
    if {[dict exists $block_clock_pins $clock]} {
        set latency [block_clock_latency slow]
        set floor [expr {[mean_arrival [dict get $block_clock_pins $clock] $clock] + $latency}]
        puts [format "%s: block pins plus %.3f ns inside the blocks give %.3f ns" $clock $latency $floor]
    }
    set tap_registers [dict create]
    foreach net $nets {
        dict set tap_registers $net [register_clock_pins $net]
    }
    dict set clock_registers $clock $tap_registers
    set latest ""
    for {set round 1} {$round <= 10} {incr round} {
        set means [dict create]
        foreach net $nets {
            dict set means $net [mean_arrival [dict get $tap_registers $net] $clock]
        }
        if {$latest eq ""} {
            set latest [tcl::mathfunc::max $floor {*}[dict values $means]]
        }
        set delayed 0
        dict for {net mean} $means {
            puts [format "round %d: %s mean arrival %.3f ns, %.3f ns before the latest" $round $net $mean [expr {$latest - $mean}]]
            if {$latest - $mean > $clock_tap_tolerance} {
                delay_ahead [dict get $node_cell $net] [expr {$latest - $mean}] ${net}_delay$round
                incr delayed
            }
        }
        if {$delayed == 0} {
            break
        }
    }
}

# LEAF BALANCE
# Registers that hang on the trees above the gates arrive well before the
# gated ones. Each leaf's early registers move behind a buffer of their own,
# with delay cells ahead of it, until they are within the tolerance of the
# clock's median arrival. The median is taken once, so that the delays cannot
# chase it.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

dict for {clock nets} $clock_taps {
    set registers {}
    foreach net $nets {
        lappend registers {*}[dict get $clock_registers $clock $net]
    }
    set median ""
    for {set round 1} {$round <= 4} {incr round} {
        set arrivals [lmap pin $registers {clock_pin_arrival $pin slow $clock}]
        if {$median eq ""} {
            set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
        }
        set early [dict create]
        foreach pin $registers arrival $arrivals {
            if {$median - $arrival > $clock_tap_tolerance} {
                set leaf [[[$block findInst [file dirname $pin]] findITerm CLK] getNet]
                dict lappend early [$leaf getName] [list $pin $arrival]
            }
        }
        puts [format "%s leaf round %d: median %.3f ns, %d leaf nets early" $clock $round $median [dict size $early]]
        if {[dict size $early] == 0} {
            break
        }
        dict for {leaf found} $early {
            set pins [lmap item $found {lindex $item 0}]
            set mean [expr {[tcl::mathop::+ {*}[lmap item $found {lindex $item 1}]] / [llength $found]}]
            set net [$block findNet $leaf]
            set driver [net_driver $net]
            if {![string match *_late* [$driver getName]]} {
                set held [$net isDoNotTouch]
                $net setDoNotTouch 0
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name ${leaf}_late -net_name ${leaf}_late
                $net setDoNotTouch $held
                set driver [net_driver [[[$block findInst [file dirname [lindex $pins 0]]] findITerm CLK] getNet]]
            }
            delay_ahead $driver [expr {$median - $mean}] ${leaf}_late_delay$round
        }
    }
}

# USEFUL SKEW
# Each SRAM branch is delayed until it leads the logic's mean arrival at the
# slow corner by the level's window.
if {[llength $sram_nets] > 0} {
    lassign $sram_lead_window lead_low lead_high
    set lead_target [expr {($lead_low + $lead_high) / 2}]
    foreach net $sram_nets {
        for {set step 1} {$step <= 6} {incr step} {
            set logic [mean_clock_arrival core_clk slow]
            set sram [mean_arrival [net_load_pins $net]]
            set lead [expr {$logic - $sram}]
            puts [format "%s: logic %.3f ns, SRAM %.3f ns, lead %.3f ns" $net $logic $sram $lead]
            if {$lead <= $lead_high} {
                break
            }
            delay_ahead [dict get $node_cell $net] [expr {$lead - $lead_target}] ${net}_delay$step
        }
        if {$lead < $lead_low} {
            puts "warning: $net leads by [format %.3f $lead] ns only"
        }
    }
}
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

# TREE NETS
# The trunk rule goes down to the last buffer level. Every clock net that
# feeds another tree cell (buffer, inverter, delay cell, clock gate) or a
# partition's clock pin takes it, on the trunk layers. Leaf nets, which drive
# only registers and SRAMs, keep the default rule.
set tree_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_slgcp_*}
set tree_nets {}
set visited [dict create]
set pending {}
foreach {clock nodes} $clock_trunks {
    lappend pending [[$block findBTerm $clock] getNet]
}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    set below {}
    set feeds_block 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[lsearch -exact $macro_masters [$master getName]] < 0} {
                set feeds_block 1
            }
            continue
        }
        set tree_cell 0
        foreach pattern $tree_masters {
            if {[string match $pattern [$master getName]]} {
                set tree_cell 1
            }
        }
        if {!$tree_cell || ([string match sg13g2_slgcp_* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK")} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend below [$output getNet]
            }
        }
    }
    if {[llength $below] > 0 || $feeds_block} {
        lappend tree_nets [$net getName]
        lappend pending {*}$below
    }
}
set added 0
foreach name $tree_nets {
    if {[[$block findNet $name] getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr $grade1_trunk_rule -net $name
        incr added
    }
}
route_nets_on_layers [join $grade1_trunk_layers -] [get_nets $tree_nets]
puts "tree nets: [llength $tree_nets] on the trunk rule, $added of them below the taps"

# PIN LANDINGS
# The router reached the pins of short trunk nets through up to 1.5 um of
# Metal2 and Metal3, with its Metal4 beside the pin, and joined abutting
# cells on Metal1. These nets (a delay cell, tree cell or clock gate to the
# next cell, a drop to a block pin) are routed here instead, on one Metal4
# column with a via stack on each pin. Each driver other than a trunk node
# moves to a row next to its load with its output under the load's input, and
# a drop slides along its row until its output is over the pin, so that a
# wire the router replaces still goes straight up from both pins.
set landing_vias {Via1_YY Via1_XY}
set landing_masters [lmap choice $delay_cells {lindex $choice 1}]
set landing_spacing [dbu 0.42]
set trunk_ndr [$block findNonDefaultRule $grade1_trunk_rule]

proc via_box {name layer} {
    foreach box [[[[ord::get_db] getTech] findVia $name] getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "via $name has no $layer shape"
}

# Landing points {x y via} in master coordinates
# A block pin on Metal4 gives the middle of its top edge and no via.
proc pin_landings {mterm} {
    set pitch_x [dbu 0.48]
    set pitch_y [dbu 0.42]
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            if {[$layer getName] eq "Metal4"} {
                lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] ""]
                continue
            }
            if {[$layer getName] ne "Metal1"} {
                continue
            }
            foreach via $::landing_vias {
                lassign [via_box $via Metal1] left bottom right top
                set x0 [expr {int(ceil(double([$box xMin] - $left) / $pitch_x)) * $pitch_x}]
                set y0 [expr {int(ceil(double([$box yMin] - $bottom) / $pitch_y)) * $pitch_y}]
                for {set x $x0} {$x + $right <= [$box xMax]} {incr x $pitch_x} {
                    for {set y $y0} {$y + $top <= [$box yMax]} {incr y $pitch_y} {
                        lappend found [list $x $y $via]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc landing_at {master orient origin_x origin_y landing} {
    lassign $landing x y via
    if {$orient eq "MX"} {
        set y [expr {[$master getHeight] - $y}]
    } elseif {$orient ne "R0"} {
        error "no landing for orientation $orient"
    }
    return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}] $via]
}

proc boxes_overlap {a b {gap 0}} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Short trunk nets
set hops {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $trunk_ndr || [llength [$net getBTerms]] > 0} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
        continue
    }
    lassign $iterms first second
    lassign [expr {[$first isOutputSignal] ? [list $first $second] : [list $second $first]}] driver load
    if {![$driver isOutputSignal] || ![$load isInputSignal]} {
        continue
    }
    set driver_master [[$driver getInst] getMaster]
    set movable [lsearch -exact $landing_masters [$driver_master getName]]
    if {[[$driver getInst] getPlacementStatus] eq "PLACED"} {
        foreach pattern $tree_masters {
            if {[string match $pattern [$driver_master getName]]} {
                set movable 1
            }
        }
    }
    if {[[[$load getInst] getMaster] isBlock]} {
        lappend hops [list $net $driver $load slide]
    } elseif {$movable >= 0} {
        lappend hops [list $net $driver $load stack]
    }
}

set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend obstacles [list $inst [inst_box $inst]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list "" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
set rows_by_y [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_orient {y x0 x1} {
    if {![dict exists $::rows_by_y $y]} {
        return ""
    }
    foreach row [dict get $::rows_by_y $y] {
        lassign $row left right orient
        if {$left <= $x0 && $x1 <= $right} {
            return $orient
        }
    }
    return ""
}

# Columns keep the trunk spacing and cross no other block
proc column_free {column ignore} {
    foreach placed $::landing_columns {
        if {[boxes_overlap $column $placed $::landing_spacing]} {
            return 0
        }
    }
    foreach obstacle $::obstacles {
        lassign $obstacle inst box
        if {$inst ne "" && $inst ne $ignore && [[$inst getMaster] isBlock] && [boxes_overlap $column $box]} {
            return 0
        }
    }
    return 1
}

proc spot_free {inst box} {
    foreach obstacle $::obstacles {
        lassign $obstacle other other_box
        if {$other ne $inst && [boxes_overlap $box $other_box]} {
            return 0
        }
    }
    return 1
}

# Chains are placed from the node back towards the trunk
set landing_columns {}
set landings {}
set pending $hops
set row_height [dbu 3.78]
set half_width [expr {[[$trunk_ndr getLayerRule [[[ord::get_db] getTech] findLayer Metal4]] getWidth] / 2}]
while {[llength $pending] > 0} {
    set waiting {}
    set ready {}
    set drivers [lmap hop $pending {[lindex $hop 1] getInst}]
    foreach hop $pending {
        if {[lsearch -exact $drivers [[lindex $hop 2] getInst]] >= 0} {
            lappend waiting $hop
        } else {
            lappend ready $hop
        }
    }
    if {[llength $ready] == 0} {
        error "trunk landings: delay cells drive each other in a loop"
    }
    set pending $waiting
    foreach hop $ready {
        lassign $hop net driver load kind
        set load_inst [$load getInst]
        set load_master [$load_inst getMaster]
        set load_landing [lindex [pin_landings [$load getMTerm]] 0]
        if {$load_landing eq ""} {
            puts "trunk landing [$net getName]: no landing on [$load_inst getName]/[[$load getMTerm] getName], left to the router"
            continue
        }
        lassign [$load_inst getLocation] load_x load_y
        lassign [landing_at $load_master [$load_inst getOrient] $load_x $load_y $load_landing] column_x load_top load_via
        set inst [$driver getInst]
        set master [$inst getMaster]
        lassign [$inst getLocation] here_x here_y
        if {$kind eq "slide"} {
            set rows [list $here_y]
        } else {
            set rows {}
            foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
                lappend rows [expr {$load_y + $step * $row_height}]
            }
        }
        set placed ""
        foreach y $rows {
            foreach landing [pin_landings [$driver getMTerm]] {
                set x [expr {$column_x - [lindex $landing 0]}]
                set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
                set orient [row_orient $y $x [lindex $box 2]]
                if {$orient eq "" || ![spot_free $inst $box]} {
                    continue
                }
                lassign [landing_at $master $orient $x $y $landing] - driver_y driver_via
                set low [expr {min($load_top, $driver_y)}]
                set high [expr {max($load_top, $driver_y)}]
                set column [list [expr {$column_x - $half_width}] [expr {$low - $half_width}] \
                    [expr {$column_x + $half_width}] [expr {$high + $half_width}]]
                if {![column_free $column $load_inst]} {
                    continue
                }
                set placed [list $x $y $orient $driver_y $driver_via $column]
                break
            }
            if {$placed ne ""} {
                break
            }
        }
        if {$placed eq ""} {
            puts "trunk landing [$net getName]: no free spot for [$inst getName], left to the router"
            continue
        }
        lassign $placed x y orient driver_y driver_via column
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend obstacles [list $inst [inst_box $inst]]
        lappend landing_columns $column
        lappend landings [list [$net getName] $column_x $load_top $load_via $driver_y $driver_via \
            [$inst getName] [list $x $y]]
        puts [format "trunk landing %s: %s moved %.2f um, Metal4 at x = %.2f um" [$net getName] [$inst getName] \
            [microns [expr {abs($x - $here_x) + abs($y - $here_y)}]] [microns $column_x]]
    }
}
detailed_placement

dict for {clock nets} $clock_taps {
    report_clock_latencies $build_dir/reports/cts_latency_$clock.rpt $clock [concat $nets $sram_nets]
}

# SPARE FLOPS
# Spare flops are set dont_touch only now that the tree is built, because the
# tree builder stops at a dont_touch flop even when its clock is tied off.
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# TIMING REPAIR
# Limits are repaired with the test pins free, because with scan_en held the
# timer gives its tree no slew while sign-off checks it. The 10% margin covers
# the step from estimated to extracted wires, and a level can ask for a
# capacitance margin too.
read_constraints free
repair_design -slew_margin 10 -cap_margin [expr {[info exists capacitance_margin] ? $capacitance_margin : 0}]
read_constraints held
repair_timing -setup
read_constraints free
repair_timing -hold -hold_margin 0.0
read_constraints held
retie_constant_trees
detailed_placement
check_placement -verbose

estimate_parasitics -placement
dict for {clock nets} $clock_taps {
    report_clock_latencies $build_dir/reports/cts_latency_${clock}_repaired.rpt $clock [concat $nets $sram_nets]
}
foreach role [lmap corner $flow_corners {corner_role $corner}] {
    report_checks -path_delay max -corner $role -group_path_count 10 -digits 3 \
        -format full_clock_expanded > $build_dir/reports/cts_setup_$role.rpt
    report_checks -path_delay min -corner $role -group_path_count 10 -digits 3 \
        -format full_clock_expanded > $build_dir/reports/cts_hold_$role.rpt
}
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.rpt

# LANDING WIRES
# Patches give Metal2 and Metal3 their minimum area. On a block pin the wire
# keeps the default width inside the outline and enters the pin as far as the
# router's own wires do, because the router replaced a shorter entry.
set tech [[ord::get_db] getTech]
set metal4_rule [$trunk_ndr getLayerRule [$tech findLayer Metal4]]
set encoder [odb::dbWireEncoder]

proc via_stack {encoder x y first_via} {
    set tech [[ord::get_db] getTech]
    foreach {layer via patch} [list Metal1 $first_via {} Metal2 Via2_YX {-100 -370 100 370} \
            Metal3 Via3_XY {-370 -100 370 100}] {
        if {$patch ne ""} {
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x $y
            $encoder addRect {*}$patch
        }
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia $via]
    }
}

set landed 0
foreach landing $landings {
    lassign $landing name x load_y load_via driver_y driver_via driver_name origin
    set net [$block findNet $name]
    if {[[$block findInst $driver_name] getLocation] ne $origin || [llength [$net getITerms]] != 2} {
        puts "trunk landing $name: changed after placement, left to the router"
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    set metal4_from $load_y
    if {$load_via eq ""} {
        set metal4_from [expr {$load_y + [dbu 0.54]}]
        $encoder newPath [$tech findLayer Metal4] ROUTED
        $encoder addPoint $x [expr {$load_y - [dbu 0.42]}]
        $encoder addPoint $x $metal4_from
    } else {
        via_stack $encoder $x $load_y $load_via
    }
    $encoder newPath [$tech findLayer Metal4] ROUTED $metal4_rule
    $encoder addPoint $x $metal4_from
    $encoder addPoint $x $driver_y
    via_stack $encoder $x $driver_y $driver_via
    $encoder end
    incr landed
}
puts "trunk landings: $landed of [llength $hops] short trunk nets routed here"

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
