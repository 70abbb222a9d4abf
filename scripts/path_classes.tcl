source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# SESSION
# One corner, as sign-off times it, on the stage's database and the flow's
# own extraction of it, or a sign-off run's (PATH_SPEF) for the final one. A
# placed database has ideal clocks and estimated wires.
set stage [flow_setting PATH_STAGE route]
set corner [flow_setting PATH_CORNER slow_1p08V_125C]
set out_file [flow_setting PATH_OUT $build_dir/reports/path_classes_$stage.tsv]
if {[string match placed* $stage]} {
    read_stage $build_dir/$stage.odb [list $corner]
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_stage $build_dir/$stage.odb [list $corner]
    read_spef -corner [corner_role $corner] [flow_setting PATH_SPEF $build_dir/parasitics/[corner_role $corner].spef]
    read_constraints held
}

proc fail {message} {
    puts "path classes: FAIL, $message"
    exit 1
}

proc pins_of {pattern {direction ""}} {
    set pins [get_pins -quiet $pattern]
    if {$direction ne ""} {
        set pins [filter_objs $pins $direction]
    }
    if {[llength $pins] == 0} {
        fail "no pin matches $pattern"
    }
    return $pins
}

proc filter_objs {pins direction} {
    return [lsearch -all -inline -not -exact [lmap pin $pins {
        expr {[get_property $pin direction] eq $direction ? $pin : ""}
    }] ""]
}

proc ports_of {pattern} {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
        fail "no port matches $pattern"
    }
    return $ports
}

# CLASSES
# Each class is a name and the path options that select it. Registers are
# named by their data pins, so that a class never reads a clock pin.
set classes {}
if {$design eq "rx_channel"} {
    set banks u_store.g_bank*.u_sram.u_macro
    lappend classes \
        store_read [list -through [pins_of $banks/A_DOUT* output]] \
        bank_inputs [list -to [lsearch -all -inline -not [pins_of $banks/A_* input] */A_CLK]] \
        fft_select [list -from [get_cells u_store.read_bank_q*] -to [pins_of u_fft.read_data*/D]] \
        fft_read_to_butterfly [list -from [get_cells u_fft.read_data*] -to [pins_of u_fft.sum_*/D]] \
        clean_select [list -from [get_cells u_store.read_bank_q*] -to [pins_of u_clean.g_lane*.u_lane.held_cell*/D]] \
        fft [list -to [pins_of u_fft.*/D]] \
        clean [list -to [pins_of u_clean.*/D]] \
        noise_floor_and_search [list -to [pins_of u_output.*/D]] \
        ingress [list -to [pins_of u_ingress.*/D]] \
        control [list -to [pins_of u_control.*/D]] \
        input_ports [list -from [all_inputs -no_clocks]] \
        output_ports [list -to [all_outputs]] \
        reset_recovery [list -from [ports_of core_rst_n]]
} else {
    set record u_record_buffer.g_buffer*.u_sram.u_macro
    lappend classes \
        core_reset_recovery [list -from [get_cells u_core_reset*]] \
        skid_to_divider [list -from [get_cells u_combiner.g_channel*.u_skid.*] -to [pins_of u_combiner.u_divider.*/D]] \
        combiner [list -to [pins_of u_combiner.*/D]] \
        scan_in [list -from [ports_of scan_in*]] \
        scan_out [list -to [ports_of scan_out*]] \
        det_ready [list -from [ports_of det_ready]] \
        dma_streamer [list -to [pins_of u_record_buffer.u_dma.*/D]] \
        record_read [list -through [pins_of $record/A_DOUT* output]] \
        record_inputs [list -to [lsearch -all -inline -not [pins_of $record/A_* input] */A_CLK]] \
        into_partitions [list -to [lsearch -all -inline -not [pins_of u_channel*/* input] */core_clk]] \
        from_partitions [list -through [pins_of u_channel*/* output]] \
        input_ports [list -from [all_inputs -no_clocks]] \
        output_ports [list -to [all_outputs]]
}

# WORST PATH OF EACH CLASS
set out [open $out_file w]
puts $out "class\tslack_ns\tfailing_endpoints\tstartpoint\tendpoint"
foreach {name options} $classes {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 {*}$options]
    if {[llength $paths] == 0} {
        fail "class $name has no timed path"
    }
    set worst [lindex $paths 0]
    set failing 0
    foreach path $paths {
        if {[$path slack] < 0} {
            incr failing
        }
    }
    with_output_to_variable summary {report_checks -path_delay max -format summary -sort_by_slack -group_path_count 1 {*}$options}
    set row [lindex [split [string trim $summary] "\n"] 2]
    if {[llength $row] < 5} {
        fail "class $name: no path in the summary report"
    }
    set line [format "%s\t%.3f\t%d\t%s\t%s" $name [expr {[$worst slack] * 1e9}] $failing \
        [lindex $row 0] [lindex $row 2]]
    puts $out $line
    puts $line
}

# WORST ENDPOINTS BY UNIT
# Any unit that none of the classes above names shows here too.
set units [dict create]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_full_name [[$path vertex] pin]]
    if {![regexp {[./]} $endpoint]} {
        set unit ports
    } elseif {[string match _* $endpoint]} {
        set unit unnamed_cells
    } else {
        set unit [lindex [split $endpoint ./] 0]
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [list [$path slack] $endpoint]
    }
}
foreach unit [dict keys $units] {
    lassign [dict get $units $unit] slack endpoint
    set line [format "unit:%s\t%.3f\t-\t-\t%s" $unit [expr {$slack * 1e9}] $endpoint]
    puts $out $line
    puts $line
}
close $out
puts "path classes: wrote $out_file"
