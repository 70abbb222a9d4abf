# PORT CELL TABLE
# Rows of flow/LEVEL/port_cells_*.tsv by pin, each as {cell_row wiring_rows}.
proc read_port_table {path} {
    set table [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set row [split $line \t]
        set pin [lindex $row 1]
        if {[lindex $row 0] eq "cell"} {
            dict set table $pin [list $row {}]
        } elseif {![dict exists $table $pin]} {
            error "$path: wiring of $pin before its cell"
        } else {
            dict set table $pin [list [lindex [dict get $table $pin] 0] [concat [lindex [dict get $table $pin] 1] [list $row]]]
        }
    }
    close $channel
    return $table
}

proc wiring_rule {net_rule layer row_rule} {
    if {$net_rule eq "default" || $row_rule eq "taper"} {
        return ""
    }
    set ndr [[ord::get_db_block] findNonDefaultRule $net_rule]
    if {$ndr eq "NULL"} {
        error "no non-default rule $net_rule"
    }
    return [$ndr getLayerRule $layer]
}

# PIN WIRING
# The table's wiring is drawn either as signal wire, as a DEF reader would, or
# as special wire of the same shapes. The router never routes or moves a
# special net's wires, so the pin nets stay special from their placement until
# routing and repair are done.
proc draw_port_wiring {net net_rule rows special} {
    set tech [[ord::get_db] getTech]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }

    if {$special} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach row $rows {
            lassign $row kind pin layer_name row_rule
            set layer [$tech findLayer $layer_name]
            set rule [wiring_rule $net_rule $layer $row_rule]
            set half [expr {($rule eq "" ? [$layer getWidth] : [$rule getWidth]) / 2}]
            switch $kind {
                path {
                    lassign [lrange $row 4 7] x1 y1 x2 y2
                    odb::dbSBox_create $swire $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] NONE
                }
                rect {
                    lassign [lrange $row 4 9] x y dx1 dy1 dx2 dy2
                    odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
                }
                via {
                    lassign [lrange $row 4 6] x y via
                    odb::dbSBox_create $swire [$tech findVia $via] $x $y NONE
                }
            }
        }
        # A special net takes no rule, and the route stage would give a trunk
        # net with one its layers.
        $net setNonDefaultRule NULL
        $net setSpecial
        return
    }

    $net clearSpecial
    if {$net_rule ne "default"} {
        $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule $net_rule]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach row $rows {
        lassign $row kind pin layer_name row_rule
        set layer [$tech findLayer $layer_name]
        set rule [wiring_rule $net_rule $layer $row_rule]
        if {$rule eq ""} {
            $encoder newPath $layer ROUTED
        } else {
            $encoder newPath $layer ROUTED $rule
        }
        switch $kind {
            path {
                lassign [lrange $row 4 7] x1 y1 x2 y2
                $encoder addPoint $x1 $y1
                $encoder addPoint $x2 $y2
            }
            rect {
                lassign [lrange $row 4 9] x y dx1 dy1 dx2 dy2
                $encoder addPoint $x $y
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
            via {
                lassign [lrange $row 4 6] x y via
                $encoder addPoint $x $y
                $encoder addTechVia [$tech findVia $via]
            }
        }
    }
    $encoder end
}

# METAL1 KEEP-OUTS
# Metal1 runs of the pin wiring outside their port cell lie over the rows, and
# a cell placed under one would short its pins to it. Each run gets placement
# blockages over its row and one site beyond each end, except where port
# cells stand.
proc port_blockage_boxes {table} {
    set block [ord::get_db_block]
    set site [dbu 0.48]
    set row_height [dbu 3.78]
    set port_boxes {}
    dict for {pin entry} $table {
        set box [[port_cell [$block findBTerm $pin]] getBBox]
        lappend port_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set boxes {}
    dict for {pin entry} $table {
        foreach row [lindex $entry 1] {
            lassign $row kind pin layer_name
            if {$kind ne "path" || $layer_name ne "Metal1"} {
                continue
            }
            lassign [lrange $row 4 7] x1 y1 x2 y2
            set bottom [expr {($y1 / $row_height) * $row_height}]
            set top [expr {$bottom + $row_height}]
            set spans [list [list [expr {min($x1, $x2) - $site}] [expr {max($x1, $x2) + $site}]]]
            foreach port_box $port_boxes {
                lassign $port_box left low right high
                if {$high <= $bottom || $low >= $top} {
                    continue
                }
                set cut {}
                foreach span $spans {
                    lassign $span from to
                    if {$right <= $from || $left >= $to} {
                        lappend cut $span
                        continue
                    }
                    if {$left > $from} {
                        lappend cut [list $from $left]
                    }
                    if {$right < $to} {
                        lappend cut [list $right $to]
                    }
                }
                set spans $cut
            }
            foreach span $spans {
                lappend boxes [list [lindex $span 0] $bottom [lindex $span 1] $top]
            }
        }
    }
    return [lsort -unique $boxes]
}

# Places that the port cells and their Metal1 pin wiring will take, kept free
# by blockages from the floorplan until the port cell stage
proc port_reservation_boxes {table} {
    set row_height [dbu 3.78]
    set site [dbu 0.48]
    set boxes {}
    dict for {pin entry} $table {
        lassign [lindex $entry 0] kind pin instance cell_pin master_name x y
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "port cell table: no master $master_name"
        }
        lappend boxes [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
        foreach row [lindex $entry 1] {
            lassign $row kind pin layer_name
            if {$kind ne "path" || $layer_name ne "Metal1"} {
                continue
            }
            lassign [lrange $row 4 7] x1 y1 x2 y2
            set bottom [expr {($y1 / $row_height) * $row_height}]
            lappend boxes [list [expr {min($x1, $x2) - $site}] $bottom [expr {max($x1, $x2) + $site}] [expr {$bottom + $row_height}]]
        }
    }
    return [lsort -unique $boxes]
}

# The one cell on a pin's net
proc port_cell {bterm} {
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        error "[$bterm getName]: [llength $iterms] cells on the pin's net"
    }
    return [[lindex $iterms 0] getInst]
}

# RELEASE
# Once routing and repair are done, the held pin nets become signal nets with
# the same wiring, and their keep-outs go, so that fill closes the rows.
proc release_port_wiring {table} {
    set block [ord::get_db_block]
    set boxes [port_blockage_boxes $table]
    set removed 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[lsearch -exact $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0} {
            odb::dbBlockage_destroy $blockage
            incr removed
        }
    }
    dict for {pin entry} $table {
        draw_port_wiring [[$block findBTerm $pin] getNet] [lindex [lindex $entry 0] 8] [lindex $entry 1] 0
    }
    puts "port cells: [dict size $table] pin nets released with their wiring, $removed placement blockages removed"
}
