# Procedures of a functional ECO on a routed database. The patch file comes from
# scripts/eco/netlist_patch.py and holds one line for each net, cell, register,
# rewired pin and removed cell.

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    set block [ord::get_db_block]
    if {[regexp {^const([01])$} $name -> value]} {
        return [eco_tie_net $value]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Each constant input gets a tie cell of its own, placed later beside its load.
proc eco_tie_net {value} {
    set block [ord::get_db_block]
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set name "$::eco_prefix[incr ::eco_tie_count]_tie"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin] connect $net
    lappend ::eco_new_cells $inst
    return $net
}

proc eco_connect {inst pins} {
    foreach pair $pins {
        lassign $pair pin net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        $iterm connect [eco_net $net_name]
    }
}

# PATCH
# Registers keep their other pins open here: clock, reset and scan enable are
# joined once the register has its place.
proc eco_apply_patch {path} {
    set block [ord::get_db_block]
    set ::eco_new_cells {}
    set ::eco_new_registers {}
    set ::eco_rewired {}
    set ::eco_removed {}
    set patch [open $path]
    while {[gets $patch line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set rest [lassign $line kind]
        switch -- $kind {
            net {
                odb::dbNet_create $block [lindex $rest 0]
            }
            cell {
                lassign $rest name master pins
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
                eco_connect $inst [lrange $rest 2 end]
                lappend ::eco_new_cells $inst
            }
            register {
                lassign $rest name master
                # Bit indexes stay part of the name, escaped as in every register of the frozen top
                set name [string map {[ \\[ ] \\]} $name]
                set data {}
                set choices {}
                foreach pair [lrange $rest 2 end] {
                    if {[lindex $pair 0] in {D Q}} {
                        lappend data $pair
                    } else {
                        dict set choices [lindex $pair 0] [lrange $pair 1 end]
                    }
                }
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
                eco_connect $inst $data
                lappend ::eco_new_cells $inst
                lappend ::eco_new_registers [list $inst $choices]
            }
            rewire {
                lassign $rest name pin net_name
                set iterm [[eco_inst $name] findITerm $pin]
                $iterm disconnect
                $iterm connect [eco_net $net_name]
                lappend ::eco_rewired $iterm
            }
            remove {
                set inst [eco_inst [lindex $rest 0]]
                lappend ::eco_removed [$inst getName]
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    $iterm disconnect
                    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0
                            && [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
                odb::dbInst_destroy $inst
            }
            default {
                error "eco: unread patch line: $line"
            }
        }
    }
    close $patch
}

# PLACEMENT
# A new cell starts at the mean of the cells that drive its inputs and load its
# output, found over a few rounds so that chains of new cells settle between
# their ends. A new register follows only its inputs, so that it stays beside
# the logic and the clock branch it joins, and its outputs are buffered where
# they run far. The legaliser then moves only the new cells.
proc eco_neighbours {inst {inputs_only 0}} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ($inputs_only && [$iterm isOutputSignal])} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                lappend found [$other getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

proc eco_object_point {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_initial_places {} {
    set placed [dict create]
    set registers [lmap entry $::eco_new_registers {lindex $entry 0}]
    foreach round {1 2 3 4 5 6} {
        foreach inst $::eco_new_cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach neighbour [eco_neighbours $inst [expr {[lsearch -exact $registers $inst] >= 0}]] {
                if {[lsearch -exact $::eco_new_cells $neighbour] >= 0 && ![dict exists $placed $neighbour]} {
                    continue
                }
                lassign [eco_object_point $neighbour] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            if {$count > 0} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $inst setPlacementStatus PLACED
                dict set placed $inst 1
            }
        }
    }
    foreach inst $::eco_new_cells {
        if {![dict exists $placed $inst]} {
            error "eco: [$inst getName] has no placed neighbour"
        }
    }
}

proc eco_legalise {movable} {
    set free [dict create]
    foreach inst $movable {
        dict set free $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# STATE OF THE LAYOUT
proc eco_cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc eco_snapshot {} {
    set cells [dict create]
    set nets [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [eco_cell_state $inst]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [eco_net_pins $net]
        }
    }
    return [dict create cells $cells nets $nets]
}

# Nets that are new, gained or lost a pin, or reach a cell that is new, moved
# or resized.
proc eco_changed_nets {before} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set moved [expr {![dict exists $before nets $name] || [dict get $before nets $name] ne [eco_net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$moved} {
                break
            }
            set inst [$iterm getInst]
            set moved [expr {![dict exists $before cells [$inst getName]]
                || [dict get $before cells [$inst getName]] ne [eco_cell_state $inst]}]
        }
        if {$moved} {
            lappend changed $net
        }
    }
    return $changed
}

proc eco_new_instances {before} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before cells [$inst getName]]
                || [dict get $before cells [$inst getName]] ne [eco_cell_state $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc eco_new_pins {} {
    set pins {}
    foreach inst $::eco_new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return [concat {*}$pins]
}

# REPAIR SCOPE
# Frozen cells and untouched nets are dont-touch for the repair round, so that
# it sizes and buffers only the new and touched nets.
proc eco_hold_untouched {touched} {
    set block [ord::get_db_block]
    set open [dict create]
    foreach net $touched {
        dict set open $net 1
    }
    foreach net [$block getNets] {
        if {![dict exists $open $net] && ![$net isSpecial]} {
            $net setDoNotTouch 1
        }
    }
    set new [dict create]
    foreach inst $::eco_new_cells {
        dict set new $inst 1
    }
    foreach inst [$block getInsts] {
        if {![dict exists $new $inst]} {
            $inst setDoNotTouch 1
        }
    }
}

proc eco_release_untouched {cells nets} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    foreach name $cells {
        [$block findInst $name] setDoNotTouch 1
    }
    foreach name $nets {
        [$block findNet $name] setDoNotTouch 1
    }
}

# FIGURES
# Cells added, removed, resized and moved against the frozen top, and the nets
# whose wires the router changed.
proc eco_write_figures {before path} {
    set block [ord::get_db_block]
    set added 0
    set moved 0
    set resized 0
    set seen [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            continue
        }
        dict set seen $name 1
        if {![dict exists $before cells $name]} {
            incr added
            continue
        }
        lassign [dict get $before cells $name] master x y orient
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        }
        if {[list $x $y $orient] ne [lrange [eco_cell_state $inst] 1 end]} {
            incr moved
        }
    }
    set removed 0
    dict for {name state} [dict get $before cells] {
        if {![dict exists $seen $name] && ![string match sg13g2_fill_* [lindex $state 0]]} {
            incr removed
        }
    }
    set out [open $path w]
    puts $out "cells_added $added"
    puts $out "cells_removed $removed"
    puts $out "cells_resized $resized"
    puts $out "cells_moved $moved"
    close $out
}

# CLOCK, RESET AND SCAN ENABLE OF THE NEW REGISTERS
# Each pin joins the nearest net of its kind that still has room under the
# fanout limit, so no clock-tree cell is added.
proc eco_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [eco_object_point [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [eco_object_point $bterm]
    }
    return ""
}

# Nets of a clock branch above its leaves, up to the clock gate or the first
# trunk net, with the leaves' polarity, which a register joins only when every
# leaf is full.
proc eco_branch_nets {leaves} {
    set found [dict create]
    set queue [lmap net $leaves {list $net 0}]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set input [$inst findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                continue
            }
            set upper [$input getNet]
            set parity [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
            if {[$upper getNonDefaultRule] ne "NULL" || [dict exists $found $upper]} {
                continue
            }
            dict set found $upper $parity
            lappend queue [list $upper $parity]
        }
    }
    set same {}
    dict for {net parity} $found {
        if {!$parity} {
            lappend same $net
        }
    }
    return $same
}

proc eco_join_registers {fanout_limit} {
    foreach entry $::eco_new_registers {
        lassign $entry inst choices
        lassign [eco_object_point $inst] x y
        foreach pin {CLK RESET_B SCE} {
            set best ""
            set nets [lmap name [dict get $choices $pin] {eco_net $name}]
            foreach net [concat $nets [expr {$pin eq "CLK" ? [eco_branch_nets $nets] : {}}]] {
                if {$best ne "" && [lsearch -exact $nets $net] < 0} {
                    break
                }
                set point [eco_driver_point $net]
                if {$point eq "" || [llength [$net getITerms]] > $fanout_limit} {
                    continue
                }
                lassign $point net_x net_y
                set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $net]
                }
            }
            if {$best eq ""} {
                error "eco: no $pin net with room for [$inst getName]"
            }
            [$inst findITerm $pin] connect [lindex $best 1]
            puts [format "eco: %s/%s on %s, driver %.1f um away" [$inst getName] $pin \
                [[lindex $best 1] getName] [microns [lindex $best 0]]]
        }
    }
}

# SCAN
# Each new register goes into the link of a core-clock chain of the strip whose
# two flops are nearest to it: it takes the link's scan data and feeds the
# link's second flop.
proc eco_stitch {domain} {
    set block [ord::get_db_block]
    foreach entry $::eco_new_registers {
        set inst [lindex $entry 0]
        lassign [eco_object_point $inst] x y
        set links {}
        foreach load [$block getInsts] {
            set scan_in [$load findITerm SCD]
            if {$scan_in eq "NULL" || $load eq $inst || [$scan_in getNet] eq "NULL"} {
                continue
            }
            set driver ""
            foreach iterm [[$scan_in getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] getName] ni $::eco_scan_masters} {
                continue
            }
            lassign [eco_object_point $load] load_x load_y
            lassign [eco_object_point $driver] driver_x driver_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y) + abs($driver_x - $x) + abs($driver_y - $y)}]
            lappend links [list $distance $load]
        }
        set chosen ""
        foreach link [lsort -integer -index 0 $links] {
            if {[clock_root [lindex $link 1]] eq $domain} {
                set chosen $link
                break
            }
        }
        if {$chosen eq ""} {
            error "eco: no $domain chain link for [$inst getName]"
        }
        lassign $chosen distance load
        set scan_in [$load findITerm SCD]
        set net [$scan_in getNet]
        [$inst findITerm SCD] connect $net
        $scan_in disconnect
        $scan_in connect [[$inst findITerm Q] getNet]
        puts [format "eco: %s stitched before %s, link %.1f um" [$inst getName] [$load getName] [microns $distance]]
    }
}
