source flow/lib/common.tcl
source flow/slowtime/setup.tcl
set base_dir [flow_setting ECO_BASE build/slowtime]
set patch_file [flow_setting ECO_PATCH $build_dir/spare_patch.txt]
set spare_prefix spare_
file mkdir $build_dir/eco

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "eco: FAIL $text"
}

# ROUTED BASE
read_stage $base_dir/final.odb $flow_corners
set block [ord::get_db_block]

# Pins of every signal net before the change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# SPARES
# Found by name prefix, typed by master, and free while their output is open.
set spare_functions {
    sg13g2_nand2_* NAND2 sg13g2_nor2_* NOR2 sg13g2_inv_* INV sg13g2_buf_* BUF
    sg13g2_mux2_* MUX2 sg13g2_xor2_* XOR2 sg13g2_a21oi_* AOI21 sg13g2_o21ai_* OAI21
}
set output_pins {INV Y NAND2 Y NOR2 Y AOI21 Y OAI21 Y BUF X MUX2 X XOR2 X}

proc spare_function {master} {
    foreach {pattern function} $::spare_functions {
        if {[string match $pattern $master]} {
            return $function
        }
    }
    return ""
}

proc drive_strength {master} {
    if {![regexp {_(\d+)$} $master -> drive]} {
        error "no drive strength in $master"
    }
    return $drive
}

proc load_count {net} {
    return [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Spares that an earlier round could not reach without a violation are left out.
set avoided [dict create]
set avoid_file [flow_setting ECO_AVOID $build_dir/eco/avoid.txt]
if {[file exists $avoid_file]} {
    set channel [open $avoid_file]
    foreach name [split [read $channel] \n] {
        if {$name ne ""} {
            dict set avoided $name 1
        }
    }
    close $channel
}

set free_spares [dict create]
set spare_census [dict create]
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || [dict exists $avoided [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    dict incr spare_census $master
    set function [spare_function $master]
    if {$function eq ""} {
        continue
    }
    set output [$inst findITerm [dict get $output_pins $function]]
    if {[$output getNet] eq "NULL"} {
        dict lappend free_spares $function $inst
    }
}
if {[dict size $spare_census] == 0} {
    fail "no instance named $spare_prefix* in $stage_input"
}
puts "eco: spares in the base, by master: $spare_census"

# PATCH
# Lines: base SYMBOL {INST PIN}..., gate NAME FUNCTION {PIN NET}... {OUTPUT NET},
# rewire INST PIN NET, revision BIT FROM TO.
set base_nets [dict create]
set gates {}
set rewires {}
set revisions {}
if {![file readable $patch_file]} {
    fail "no patch file $patch_file"
} else {
    set channel [open $patch_file]
    while {[gets $channel line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set rest [lassign $line kind]
        switch -- $kind {
            base {
                set symbol [lindex $rest 0]
                set found ""
                foreach pair [lrange $rest 1 end] {
                    lassign $pair name pin
                    set inst [$block findInst $name]
                    if {$inst eq "NULL"} {
                        continue
                    }
                    set iterm [$inst findITerm $pin]
                    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                        set found [$iterm getNet]
                        break
                    }
                }
                if {$found eq ""} {
                    fail "no net of the base for $symbol ([lindex $rest 1])"
                } else {
                    dict set base_nets $symbol $found
                }
            }
            gate {
                lappend gates $rest
            }
            rewire {
                lappend rewires $rest
            }
            revision {
                lappend revisions $rest
            }
            default {
                fail "unread patch line: $line"
            }
        }
    }
    close $channel
}
if {[llength $gates] == 0 && [llength $rewires] == 0} {
    fail "the patch file holds no gate and no rewire"
}

# Nets of the patch: base nets, and the outputs of its gates
set gate_by_output [dict create]
foreach gate $gates {
    dict set gate_by_output [lindex $gate end 1] [lindex $gate 0]
}
proc is_base {symbol} {
    return [dict exists $::base_nets $symbol]
}

# TARGET POINTS
# A gate aims at the mean of the base drivers of its inputs, the registers it
# feeds and its neighbouring gates, found over a few rounds. A gate that has its
# spare stands at the spare.
proc base_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return ""
}

proc gate_point {name targets} {
    if {[dict exists $::choices $name]} {
        return [center [dict get $::choices $name]]
    }
    if {[dict exists $targets $name]} {
        return [dict get $targets $name]
    }
    return ""
}

proc target_points {} {
    set targets [dict create]
    foreach round {1 2 3 4 5 6} {
        foreach gate $::gates {
            set name [lindex $gate 0]
            set output [lindex $gate end 1]
            set points {}
            foreach pair [lrange $gate 2 end-1] {
                set symbol [lindex $pair 1]
                if {[is_base $symbol]} {
                    lappend points [base_driver_point [dict get $::base_nets $symbol]]
                } elseif {[dict exists $::gate_by_output $symbol]} {
                    lappend points [gate_point [dict get $::gate_by_output $symbol] $targets]
                }
            }
            foreach other $::gates {
                if {[lsearch -exact -index 1 [lrange $other 2 end-1] $output] >= 0} {
                    lappend points [gate_point [lindex $other 0] $targets]
                }
            }
            foreach rewire $::rewires {
                if {[lindex $rewire 2] eq $output} {
                    set inst [$::block findInst [lindex $rewire 0]]
                    if {$inst ne "NULL"} {
                        lappend points [center $inst]
                    }
                }
            }
            set points [lsearch -all -inline -not -exact $points ""]
            if {[llength $points] > 0} {
                set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
                set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
                dict set targets $name [list $x $y]
            }
        }
    }
    return $targets
}

# CHOICE OF SPARES
# Gates with the most loads choose first, and inverters last. Each gate takes
# the nearest free spare of its function to its target, and an inverter may
# take a NAND2 or NOR2 with its two inputs joined. Targets are found again
# after every choice.
set load_counts [dict create]
foreach gate $gates {
    foreach pair [lrange $gate 2 end-1] {
        dict incr load_counts [lindex $pair 1]
    }
}
foreach rewire $rewires {
    dict incr load_counts [lindex $rewire 2]
}
set ranked {}
foreach gate $gates {
    set output [lindex $gate end 1]
    set loads [expr {[dict exists $load_counts $output] ? [dict get $load_counts $output] : 0}]
    lappend ranked [list [expr {[lindex $gate 1] eq "INV"}] [expr {-$loads}] $gate]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {lindex $entry 2}]

set choices [dict create]
set served_as [dict create]
foreach gate $order {
    lassign $gate name function
    set targets [target_points]
    if {![dict exists $targets $name]} {
        fail "gate $name has no placed neighbour"
        continue
    }
    lassign [dict get $targets $name] x y
    set kinds [expr {$function eq "INV" ? {INV NAND2 NOR2} : [list $function]}]
    set best ""
    foreach kind $kinds {
        if {![dict exists $free_spares $kind]} {
            continue
        }
        foreach inst [dict get $free_spares $kind] {
            lassign [center $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst $kind]
            }
        }
    }
    if {$best eq ""} {
        fail "no free spare for $name ($function)"
        continue
    }
    lassign $best distance inst kind
    dict set choices $name $inst
    dict set served_as $name $kind
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $inst]
}

# TWIN DRIVERS
# Copies of one gate that share its loads under the fanout limit take them
# again by place: the loads are sorted along the wider side of their spread and
# cut into runs, and each run goes to the nearest copy still free.
set twins [dict create]
foreach gate $gates {
    if {[dict exists $choices [lindex $gate 0]]} {
        dict lappend twins [list [lindex $gate 1] [lrange $gate 2 end-1]] $gate
    }
}
dict for {key group} $twins {
    if {[llength $group] < 2 || [dict size $choices] < [llength $gates]} {
        continue
    }
    set outputs [lmap gate $group {lindex $gate end 1}]
    set loads {}
    foreach gate $gates {
        foreach pair [lrange $gate 2 end-1] {
            if {[lindex $pair 1] in $outputs} {
                lappend loads [list gate [lindex $gate 0] [lindex $pair 0] {*}[gate_point [lindex $gate 0] {}]]
            }
        }
    }
    foreach rewire $rewires {
        if {[lindex $rewire 2] in $outputs} {
            lappend loads [list register [lindex $rewire 0] [lindex $rewire 1] {*}[center [$block findInst [lindex $rewire 0]]]]
        }
    }
    set xs [lmap load $loads {lindex $load 3}]
    set ys [lmap load $loads {lindex $load 4}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 3 : 4}]
    set loads [lsort -real -index $axis $loads]
    set size [expr {int(ceil([llength $loads] / double([llength $group])))}]
    set free_outputs $outputs
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
        set run [lrange $loads $start [expr {$start + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 3}]] / [llength $run]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 4}]] / [llength $run]}]
        set best ""
        foreach gate $group {
            if {[lindex $gate end 1] ni $free_outputs} {
                continue
            }
            lassign [center [dict get $choices [lindex $gate 0]]] gate_x gate_y
            set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [lindex $gate end 1]]
            }
        }
        set output [lindex $best 1]
        set free_outputs [lsearch -all -inline -not -exact $free_outputs $output]
        foreach load $run {
            lassign $load kind name pin
            if {$kind eq "register"} {
                set index [lsearch -exact -index 0 $rewires $name]
                lset rewires $index 2 $output
            } else {
                set index [lsearch -exact -index 0 $gates $name]
                set pair_index [lsearch -exact -index 0 [lindex $gates $index] $pin]
                lset gates $index $pair_index 1 $output
            }
        }
    }
}

# CONNECTIONS
# The spare's inputs leave their tie nets, and its open output takes the new net.
# Spares and their tie nets are dont_touch, which is lifted for the change and set again.
set loads_before [dict create]
foreach symbol [dict keys $base_nets] {
    set net [dict get $base_nets $symbol]
    dict set loads_before $symbol [load_count $net]
}

set new_nets [dict create]
proc patch_net {symbol} {
    if {[dict exists $::base_nets $symbol]} {
        return [dict get $::base_nets $symbol]
    }
    if {![dict exists $::new_nets $symbol]} {
        dict set ::new_nets $symbol [odb::dbNet_create $::block $symbol]
    }
    return [dict get $::new_nets $symbol]
}

proc net_driver_master {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

set applied [expr {[llength $failures] == 0}]
if {$applied} {
    foreach gate $gates {
        set name [lindex $gate 0]
        set inst [dict get $choices $name]
        $inst setDoNotTouch 0
        lassign [lindex $gate end] output_pin output_net
        set output_pin [dict get $output_pins [dict get $served_as $name]]
        join_pin $inst $output_pin [patch_net $output_net]
        if {[lindex $gate 1] eq "INV" && [dict get $served_as $name] ne "INV"} {
            # A NAND2 whose B stays tied high, or a NOR2 whose B stays tied low, inverts A
            # alone. Otherwise both inputs take the signal.
            set input [patch_net [lindex $gate 2 1]]
            join_pin $inst A $input
            set tie [expr {[dict get $served_as $name] eq "NAND2" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            if {[net_driver_master [[$inst findITerm B] getNet]] ne $tie} {
                join_pin $inst B $input
            }
        } else {
            foreach pair [lrange $gate 2 end-1] {
                join_pin $inst [lindex $pair 0] [patch_net [lindex $pair 1]]
            }
        }
    }
    foreach rewire $rewires {
        lassign $rewire name pin symbol
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "no register $name"
            continue
        }
        join_pin $inst $pin [patch_net $symbol]
    }
}

# REVISION
# Each flipped bit moves its loads from the tie cell of the old value to the one
# of the new value beside it.
set revision_moves {}
foreach revision $revisions {
    lassign $revision bit from to
    set cells {}
    foreach value [list $from $to] {
        set suffix [expr {$value ? "high" : "low"}]
        set name "u_register_file.gen_revision\[$bit\].u_revision.u_tie_$suffix"
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            fail "revision bit $bit: no tie cell $name"
        }
        lappend cells $inst
    }
    if {[lsearch -exact $cells NULL] >= 0} {
        continue
    }
    lassign $cells old_tie new_tie
    set old_pin [lindex [$old_tie getITerms] [lsearch -exact [lmap iterm [$old_tie getITerms] {$iterm isOutputSignal}] 1]]
    set new_pin [lindex [$new_tie getITerms] [lsearch -exact [lmap iterm [$new_tie getITerms] {$iterm isOutputSignal}] 1]]
    if {[$old_pin getNet] eq "NULL"} {
        fail "revision bit $bit: the tie cell of value $from drives nothing"
        continue
    }
    set target [$new_pin getNet]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block "eco2_revision_$bit"]
        $new_tie setDoNotTouch 0
        $new_pin connect $target
        $new_tie setDoNotTouch 1
    }
    foreach iterm [[$old_pin getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            join_pin [$iterm getInst] [[$iterm getMTerm] getName] $target
            lappend revision_moves [list $bit [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$target getName]]
        }
    }
}

# CHANGES
# Every net that gains or loses a pin, and every new net, for the wiring edit.
set changes [open $build_dir/eco/changes.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set after [net_pins $net]
    if {![dict exists $pins_before $name]} {
        puts $changes [list new $name]
        continue
    }
    set before [dict get $pins_before $name]
    foreach pin $before {
        if {[lsearch -exact $after $pin] < 0} {
            puts $changes [list lost $name {*}$pin]
        }
    }
    foreach pin $after {
        if {[lsearch -exact $before $pin] < 0} {
            puts $changes [list gained $name {*}$pin]
        }
    }
}
close $changes

# REPORT
set report [open $build_dir/eco/spares_used.rpt w]
puts $report [format "%-10s %-6s %-6s %-40s %10s %10s" gate need spare instance x_um y_um]
foreach gate $gates {
    set name [lindex $gate 0]
    if {![dict exists $choices $name]} {
        continue
    }
    set inst [dict get $choices $name]
    lassign [center $inst] x y
    puts $report [format "%-10s %-6s %-6s %-40s %10.2f %10.2f" $name [lindex $gate 1] [dict get $served_as $name] \
        "[$inst getName] ([[$inst getMaster] getName])" $x $y]
}
foreach move $revision_moves {
    puts $report "revision bit [lindex $move 0]: [lindex $move 1] to [lindex $move 2]"
}
foreach failure $failures {
    puts $report "failed: $failure"
}
close $report

if {[llength $failures] > 0} {
    puts "eco: [llength $failures] failures, nothing written"
    exit 1
}
write_def $build_dir/eco/connected.def
