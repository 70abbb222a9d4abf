source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
set ::clock_tree_built 1
set edited_def [flow_setting ECO_EDITED $build_dir/eco/edited.def]
file mkdir $build_dir/reports

set step [flow_setting ECO_FINISH_STEP report]

# EDITED DEF
# The database is written in a session of its own, because the stage procs
# read a database with its corners.
if {$step eq "db"} {
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef [macro_lef $master]
    }
    foreach {block view} [array get block_lefs] {
        read_lef $view
    }
    read_def $edited_def

    # A DEF read creates the supply pins first, where the base's database
    # has them after the netlist's ports. The
    # abstract lists pins in the database's order, so the supply pins are
    # made again, with the same shapes and status, to keep release 1.3's
    # abstract. The DEF that the check step writes is unchanged by it.
    set block [ord::get_db_block]
    set supply_bterms [lmap bterm [$block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? $bterm : [continue]}
    }]
    set supply_names [lmap bterm $supply_bterms {$bterm getName}]
    foreach bterm $supply_bterms {
        set name [$bterm getName]
        set net [$bterm getNet]
        set sig_type [$bterm getSigType]
        set io_type [$bterm getIoType]
        set special [$bterm isSpecial]
        set pins {}
        foreach bpin [$bterm getBPins] {
            set boxes [lmap box [$bpin getBoxes] {
                list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
            lappend pins [list [$bpin getPlacementStatus] $boxes]
        }
        odb::dbBTerm_destroy $bterm
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType $sig_type
        $bterm setIoType $io_type
        if {$special} {
            $bterm setSpecial
        }
        foreach pin $pins {
            lassign $pin status boxes
            set bpin [odb::dbBPin_create $bterm]
            foreach box $boxes {
                odb::dbBox_create $bpin {*}$box
            }
            $bpin setPlacementStatus $status
        }
    }
    puts "supply pins made again after the signal pins: [join $supply_names {, }]"
    write_db $build_dir/final.odb
    exit
}

read_stage $build_dir/final.odb $flow_corners
if {$step eq "check"} {
    detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
    check_antennas -report_file $build_dir/reports/final_antennas.rpt
    check_routed_wiring
    write_def $build_dir/final.def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
    exit
}

# TIMING
extract_corners
foreach role [lmap corner $flow_corners {corner_role $corner}] {
    puts [format "worst slack %s: setup %.3f ns, hold %.3f ns" $role \
        [worst_slack -max -corner $role] [worst_slack -min -corner $role]]
    report_checks -path_delay max -corner $role -group_path_count 10 -digits 3 \
        -format full_clock_expanded > $build_dir/reports/final_setup_$role.rpt
    report_checks -path_delay min -corner $role -group_path_count 10 -digits 3 \
        > $build_dir/reports/final_hold_$role.rpt
}

# NEW AND EDITED NETS
# Length of the routed wire, loads and the worst transition at any pin of each
# net that the change drew, and both slacks at each pin that a new net drives.
set block [ord::get_db_block]
set changes [open $build_dir/eco/changes.txt]
set touched {}
set new_nets {}
while {[gets $changes line] >= 0} {
    lassign $line kind name
    if {$kind eq "new"} {
        lappend new_nets $name
    } elseif {[lsearch -exact $touched $name] < 0} {
        lappend touched $name
    }
}
close $changes

set report [open $build_dir/reports/eco_nets.rpt w]
puts $report [format "%-40s %-6s %6s %10s %9s" net kind loads wire_um slew_ns]
foreach {kind names} [list new $new_nets edited $touched] {
    foreach name [lsort -dictionary $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts $report "$name: not in the layout"
            continue
        }
        set loads 0
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set length [expr {[$net getWire] eq "NULL" ? 0.0 : [microns [[$net getWire] getLength]]}]
        puts $report [format "%-40s %-6s %6d %10.1f %9.3f" $name $kind $loads $length $slew]
    }
}

puts $report ""
puts $report [format "%-50s %10s %10s" endpoint setup_ns hold_ns]
foreach name [lsort -dictionary $new_nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup eq "INF" && $hold eq "INF"} {
            continue
        }
        puts $report [format "%-50s %10s %10s" [get_full_name $pin] $setup $hold]
    }
}
close $report
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
