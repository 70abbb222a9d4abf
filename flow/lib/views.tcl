source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
set stage_input $build_dir/final.odb
# A driving cell on the clock port would be counted into every arc of the model.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1

# The Grade 1 derates follow the view's corner, as at sign-off, so that the
# typical and fast views do not carry the slow corner's aged cell derate.
set ::env(SIGNOFF_ROLE) [corner_role [flow_setting CORNER slow_1p08V_125C]]
source flow/lib/read_design.tcl

# PARASITICS
# Each view reads its sign-off RC corner: the nominal extraction with the
# technology LEF's via resistances, capacitance scaled for the corner. The
# constraints are read again on the new parasitics, as sign-off reads them.
set role [corner_role $corner]
set nominal [extract_nominal $build_dir/parasitics_view_$role]
scale_spef_capacitance $nominal $build_dir/parasitics_view_$role/$role.spef [dict get $rc_scale $role]
read_spef $build_dir/parasitics_view_$role/$role.spef
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# BLOCKED ABSTRACT
# The signal layers belong to the partition over its whole outline, so the
# abstract blocks them there and leaves only a notch around each signal pin,
# on the pin's own layer, for a wire that comes in flat. The notch is one
# track pitch wider than the pin on each side and at its inner end, and two
# pitches for a pin on a net with a non-default rule, whose 0.40 um trunk wire
# needs 0.42 um beside it. No layer above or below the pin is opened, since a
# via there would put the top's metal inside the partition. Shapes that reach
# past the outline (rail ends, supply via stacks) stay as the exact abstract
# gives them. TopMetal1 keeps the exact shapes, because the top lands on the
# supply pins from TopMetal2.
if {$corner eq "slow_1p08V_125C"} {
    set exact_lef $build_dir/${design}_exact.lef
    write_abstract_lef $exact_lef

    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        error "the blocked abstract needs the die at the origin, not at ([$die xMin], [$die yMin])"
    }
    set width [$die xMax]
    set height [$die yMax]
    set dbu_per_micron [[ord::get_db] getDbuPerMicron]
    set track_pitch [dbu 0.48]

    lassign [split $signal_layers -] lowest_layer highest_layer
    set blocked_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $lowest_layer] getRoutingLevel]
                && [$layer getRoutingLevel] <= [[$tech findLayer $highest_layer] getRoutingLevel]} {
            lappend blocked_layers [$layer getName]
        }
    }

    set notches [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        set notch_clearance [expr {($net ne "NULL" && [$net getNonDefaultRule] ne "NULL" ? 2 : 1) * $track_pitch}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $blocked_layers} {
                    continue
                }
                dict lappend notches $layer [list \
                    [expr {max(0, [$box xMin] - $notch_clearance)}] [expr {max(0, [$box yMin] - $notch_clearance)}] \
                    [expr {min($width, [$box xMax] + $notch_clearance)}] [expr {min($height, [$box yMax] + $notch_clearance)}]]
            }
        }
    }

    # Outline less notches, in horizontal slabs between the notch edges.
    set blocked [dict create]
    foreach layer $blocked_layers {
        set layer_notches [expr {[dict exists $notches $layer] ? [dict get $notches $layer] : {}}]
        set edges [list 0 $height]
        foreach notch $layer_notches {
            lappend edges [lindex $notch 1] [lindex $notch 3]
        }
        set edges [lsort -integer -unique $edges]
        set rects {}
        foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
            set gaps {}
            foreach notch $layer_notches {
                lassign $notch x1 y1 x2 y2
                if {$y1 <= $bottom && $y2 >= $top} {
                    lappend gaps [list $x1 $x2]
                }
            }
            set x 0
            foreach gap [lsort -integer -index 0 $gaps] {
                lassign $gap x1 x2
                if {$x1 > $x} {
                    lappend rects [list $x $bottom $x1 $top]
                }
                set x [expr {max($x, $x2)}]
            }
            if {$x < $width} {
                lappend rects [list $x $bottom $width $top]
            }
        }
        dict set blocked $layer $rects
    }

    set channel [open $exact_lef]
    set lines [split [read $channel] \n]
    close $channel
    set obs_start [lsearch -exact $lines "  OBS"]
    set macro_end [lsearch -exact $lines "END $design"]
    if {$obs_start < 0} {
        set obs_start $macro_end
        set obs_end $macro_end
        set obs_lines {}
    } else {
        set obs_end [lsearch -exact -start $obs_start $lines "  END"]
        set obs_lines [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]]
        incr obs_end
    }

    # Exact shapes by layer, cut down to their parts outside the outline on
    # the blocked layers.
    set kept {}
    set layer ""
    foreach line $obs_lines {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            if {$layer ni $blocked_layers} {
                lappend kept $line
            }
            continue
        }
        if {$layer ni $blocked_layers} {
            lappend kept $line
            continue
        }
        if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            error "unread obstruction line in $exact_lef: $line"
        }
        lassign [lmap value [list $x1 $y1 $x2 $y2] {dbu $value}] x1 y1 x2 y2
        set outside {}
        if {$y1 < 0} { lappend outside [list $x1 $y1 $x2 [expr {min($y2, 0)}]] }
        if {$y2 > $height} { lappend outside [list $x1 [expr {max($y1, $height)}] $x2 $y2] }
        set low [expr {max($y1, 0)}]
        set high [expr {min($y2, $height)}]
        if {$high > $low} {
            if {$x1 < 0} { lappend outside [list $x1 $low [expr {min($x2, 0)}] $high] }
            if {$x2 > $width} { lappend outside [list [expr {max($x1, $width)}] $low $x2 $high] }
        }
        foreach rect $outside {
            dict lappend blocked $layer $rect
        }
    }

    set obs [list "  OBS"]
    foreach layer $blocked_layers {
        lappend obs "    LAYER $layer ;"
        foreach rect [dict get $blocked $layer] {
            lappend obs "      RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu_per_micron}]}]] ;"
        }
    }
    lappend obs {*}$kept "  END"
    set channel [open $build_dir/$design.lef w]
    puts $channel [join [concat [lrange $lines 0 [expr {$obs_start - 1}]] $obs [lrange $lines $obs_end end]] \n]
    close $channel
    puts "blocked abstract: [join [lmap layer $blocked_layers {format "%s %d rects" $layer [llength [dict get $blocked $layer]]}] {, }]"
}

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$role.lib
