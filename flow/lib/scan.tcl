set ::scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set ::scan_net_count 0

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_port_[incr ::scan_net_count]"]
        $bterm connect $net
    }
    return $net
}

# SWAP
# A scan flop has two pins more than its twin, so swapMaster refuses it. Each
# flop is rebuilt under its own name and its nets are joined again. SCD waits
# on one tie-low net until the chains are stitched.
proc scan_swap {scan_enable exclude} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    array set twin $::scan_twins
    set enable_net [port_net $block $scan_enable]

    set tie_master [$db findMaster sg13g2_tielo]
    set tie [odb::dbInst_create $block $tie_master scan_data_tie]
    set tie_net [odb::dbNet_create $block scan_data_tie_net]
    [$tie findITerm L_LO] connect $tie_net

    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![info exists twin($master_name)]} {
            continue
        }
        set name [$inst getName]
        if {[matches_any $name $exclude]} {
            incr kept
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        [$scan_inst findITerm SCD] connect $tie_net
        incr swapped
    }
    # Repairs would build a buffer tree on this net that stitching then strands.
    set_dont_touch [get_nets scan_data_tie_net]
    puts "scan swap: $swapped flops swapped, $kept kept out by name"
    return $swapped
}

# STITCH
# Before the clock tree a flop's clock pin leads back to its port through clock
# gates, buffers and inverters only.
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set iterm [$source findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$source findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Flops of one clock are cut into chains of equal length along a serpentine
# through bands of the core, so each chain stays in its own part of the block.
proc scan_stitch {chain_specs no_chain_end} {
    set block [ord::get_db_block]
    unset_dont_touch [get_nets scan_data_tie_net]
    set core [$block getCoreArea]

    set by_clock [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend by_clock [clock_root $inst] $inst
    }

    foreach {clock ports} $chain_specs {
        if {![dict exists $by_clock $clock]} {
            error "no scan flops on clock $clock"
        }
        set flops [dict get $by_clock $clock]
        set count [llength $ports]

        # Chain ends at the pins
        # Where the level asks for it, each chain starts on the flop nearest its
        # scan_in pin and ends on the one nearest its scan_out pin, so that the
        # port paths stay short in func mode. Only shift mode times the two
        # long hops that this leaves inside the chain.
        set ends {}
        if {[info exists ::scan_ends_at_pins] && $::scan_ends_at_pins} {
            foreach chain_ports $ports {
                lassign $chain_ports in_port out_port
                set head [nearest_flop $flops [port_centre $block $in_port] {}]
                set flops [lsearch -all -inline -not -exact $flops $head]
                set tail [nearest_flop $flops [port_centre $block $out_port] $no_chain_end]
                set flops [lsearch -all -inline -not -exact $flops $tail]
                lappend ends [list $head $tail]
            }
        }

        set bands [expr {$count * 4}]
        set band_height [expr {double([$core dy]) / $bands}]
        set keyed {}
        foreach inst $flops {
            set box [$inst getBBox]
            set band [expr {int(([$box yMin] - [$core yMin]) / $band_height)}]
            set x [$box xMin]
            if {$band % 2} {
                set x [expr {-$x}]
            }
            lappend keyed [list $band $x $inst]
        }
        set ordered {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $item 2]
        }

        set total [llength $ordered]
        set first 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set last [expr {($chain + 1) * $total / $count - 1}]
            set members [lrange $ordered $first $last]
            if {[llength $ends] > 0} {
                lassign [lindex $ends $chain] head tail
                set members [list $head {*}$members $tail]
            }
            set members [move_end_away $members $no_chain_end]
            lassign [lindex $ports $chain] in_port out_port
            connect_chain $block $members $in_port $out_port
            puts "scan chain $chain ($clock): [llength $members] flops, $in_port to $out_port"
            set first [expr {$last + 1}]
        }
    }

    # Timing-driven placement may have buffered the tie net in spite of its
    # dont_touch. Once every SCD is stitched, those buffers drive nothing.
    remove_load_tree [$block findNet scan_data_tie_net]
}

proc remove_load_tree {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    foreach inst $loads {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            error "[$inst getName] ($master) still loads the scan tie net"
        }
        set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
        remove_load_tree [$output getNet]
        odb::dbInst_destroy $inst
    }
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# A synchronizer's first stage must not drive a scan output, so such a flop is
# moved off the end of its chain.
proc port_centre {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_flop {flops point patterns} {
    lassign $point x y
    set best ""
    foreach inst $flops {
        if {[matches_any [$inst getName] $patterns]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no flop for a chain end near $point"
    }
    return $best
}

proc move_end_away {members patterns} {
    set last [lindex $members end]
    if {![matches_any [$last getName] $patterns]} {
        return $members
    }
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $members $index]
        if {![matches_any [$candidate getName] $patterns]} {
            set members [lreplace $members $index $index]
            return [linsert $members end $candidate]
        }
    }
    error "chain holds only synchronizer first stages"
}

# Synthesis may drive a tied scan output through a buffer, so the whole
# tie and buffer cone that fed the port goes once the port has left it.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_driver $input
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc connect_chain {block members in_port out_port} {
    set previous [port_net $block $in_port]
    foreach inst $members {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[incr ::scan_net_count]"]
            $q connect $previous
        }
    }

    # The netlist ties the scan output low, so the port leaves that net first.
    set bterm [$block findBTerm $out_port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_driver $old
    }
    if {[llength [$previous getBTerms]] > 0} {
        # Q already drives a port: a buffer keeps the two ports on their own nets.
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_[incr ::scan_net_count]"]
        set out_net [odb::dbNet_create $block "scan_out_net_$::scan_net_count"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
        set previous $out_net
    }
    $bterm connect $previous
}
