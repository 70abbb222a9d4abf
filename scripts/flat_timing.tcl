# SETTINGS
set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "flat"}]
set grade [expr {[info exists ::env(FLAT_GRADE)] ? $::env(FLAT_GRADE) : ""}]
set mode $::env(FLAT_MODE)
set role $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set signoff [expr {[info exists ::env(FLAT_SIGNOFF)] ? $::env(FLAT_SIGNOFF) : "build/signoff"}]
set views [expr {[info exists ::env(FLAT_VIEWS)] ? $::env(FLAT_VIEWS) : "build/rx_channel"}]
set top_run $::env(FLAT_TOP)
set top_def $::env(FLAT_TOP_DEF)
set helper /opt/signoff/sdc.tcl
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}

set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $role]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $role]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out
set summary [open $out/[dict get {top top.tsv flat summary.tsv} $level] w]

proc record {args} {
    puts $::summary [join $args \t]
    flush $::summary
}

# A missing input or a failed identity check ends the run with a FAIL line, never with a skip.
proc fail {reason} {
    record status FAIL $reason
    close $::summary
    puts "FAIL: $reason"
    exit 1
}

proc need {path} {
    if {![file readable $path]} { fail "missing $path" }
    return $path
}

record level $level
record grade $grade
record mode $mode
record corner $corner
record top $signoff/$top_run

# Without a grade file the mode files would take the flow's period.
if {$grade eq ""} { fail "no grade given (FLAT_GRADE)" }

# LIBRARIES
# The cells come from the platform's Liberty, which the flow and the sign-off of both levels read.
# The kit's own copy is a later revision (0.1.4) that gives every input pin a capacitance range,
# and reads up to 0.3 ns slower.
# FLAT_CELL_LIB_DIR points the cells at another revision's folder for a probe.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
if {[info exists ::env(FLAT_CELL_LIB_DIR)] && $::env(FLAT_CELL_LIB_DIR) ne ""} {
    set cell_lib_dir $::env(FLAT_CELL_LIB_DIR)
    record cell_liberty $cell_lib_dir
}
read_liberty [need $cell_lib_dir/sg13g2_stdcell_$corner.lib]
read_liberty [need $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib]
read_liberty [need $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib]

# PARTITION IDENTITY
# The views that the top was built with carry the hash of the partition DEF they were written
# from. The partition netlist and parasitics read below must come from that same DEF.
if {$level eq "flat"} {
    set stream [open [need $views/views.sha256]]
    set placed [lindex [read $stream] 0]
    close $stream
    set timed [lindex [exec sha256sum [need $signoff/rx_channel/layout/final.def]] 0]
    record partition_def $timed $placed
    if {$timed ne $placed} {
        fail "partition DEF $signoff/rx_channel/layout/final.def is not the one of the views in $views"
    }
}

# TOP IDENTITY
# The sign-off run keeps a copy of the layout that it extracted, which must be the top's DEF that
# the other checks read. A layout rebuilt after the extraction fails here.
set extracted [lindex [exec sha256sum [need $signoff/$top_run/layout/final.def]] 0]
set judged [lindex [exec sha256sum [need $top_def]] 0]
record top_def $extracted $judged
if {$extracted ne $judged} {
    fail "top DEF $signoff/$top_run/layout/final.def is not $top_def"
}

# NETLISTS
if {$level eq "top"} {
    read_liberty [need $views/rx_channel_$role.lib]
} else {
    read_verilog [need $signoff/rx_channel/layout/final.v]
}
read_verilog [need $signoff/$top_run/layout/final.v]
link_design slowtime

# PARASITICS
read_spef [need $signoff/$top_run/parasitics/$corner.spef]
if {$level eq "flat"} {
    foreach partition $partitions {
        read_spef -path $partition [need $signoff/rx_channel/parasitics/$corner.spef]
    }
}

# PORT REFERENCE
# The port budgets count from the register nearest the mean clock arrival. Linked flat, the helper
# would take that mean over the partitions' registers too, so the flat run takes the register that
# the top alone chose, as the top's sign-off does. The helper is redefined each time the SDC sources
# it, so its choice is replaced right after that.
proc top_reference {clock} {
    set pin [get_pins [dict get $::top_reference $clock]]
    dict set ::referenced $clock [get_full_name $pin]
    list -clock $clock -reference_pin $pin
}

proc after_helper {command code result op} {
    if {[lindex $command end] eq $::helper} { proc ::at_mean_arrival {clock} { top_reference $clock } }
}

if {$level eq "flat"} {
    set top_reference {}
    set referenced {}
    set stream [open [need $out/top.tsv]]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] key clock pin
        if {$key eq "reference"} { dict set top_reference $clock $pin }
        if {$key eq "status"} { set top_status $clock }
    }
    close $stream
    if {![info exists top_status] || $top_status ne "PASS"} { fail "the session of the top alone did not finish" }
    trace add execution source leave after_helper
}

# CONSTRAINTS
# The grade's file sets the core period, from which the mode files derive the clock and the
# crossing bound, as the sign-off configuration of that grade reads them. The mode files take the
# Grade 1 cell derate from the role and place the port budgets on the mean clock arrival only once
# the tree is marked as built.
source [need constraints/grade_$grade.sdc]
record core_period_ns $core_period_ns
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
source [need constraints/slowtime_$mode.sdc]
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    source [need $::env(FLAT_EXTRA_SDC)]
    record extra_sdc $::env(FLAT_EXTRA_SDC)
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# TOP ALONE
# The reference registers are what this session is for. Its slack should equal the top's sign-off.
if {$level eq "top"} {
    record setup_wns [format %.3f [worst_slack -max]]
    record hold_wns [format %.3f [worst_slack -min]]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        if {[llength $words] != 4} { fail "no reference register for $name" }
        record reference $name [get_full_name [lindex $words 3]] [format %.4f [mean_clock_arrival $name]]
    }
    record status PASS
    close $summary
    exit 0
}

trace remove execution source leave after_helper
if {![dict size $referenced]} { fail "the SDC did not ask the helper for a reference register" }
dict for {clock pin} $referenced { record reference $clock $pin }

# WHOLE DESIGN
set setup [worst_slack -max]
set hold [worst_slack -min]
record setup_wns [format %.3f $setup]
record setup_tns [format %.3f [total_negative_slack -max]]
record hold_wns [format %.3f $hold]
record hold_tns [format %.3f [total_negative_slack -min]]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    -fields {slew cap fanout} > $out/hold.rpt

# PARTITION BOUNDARY
# A crossing path starts outside a partition and ends inside it, or the reverse. Ports count as
# outside, so a port timed straight into a partition register is a crossing too.
set top_cells [get_cells -filter "ref_name != rx_channel" *]
set worst_crossing {max {} min {}}
foreach partition $partitions {
    set inside [get_cells $partition/*]
    set outside [concat $top_cells [all_inputs] [all_outputs]]
    foreach other $partitions {
        if {$other ne $partition} { lappend outside {*}[get_cells $other/*] }
    }
    foreach {direction from to} [list into $outside $inside out_of $inside $outside] {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                record crossing $partition $direction $check none
                continue
            }
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            record crossing $partition $direction $check [format %.3f $slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
            set worst [dict get $worst_crossing $delay]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                dict set worst_crossing $delay [list $slack $from $to]
            }
            report_checks -from $from -to $to -path_delay $delay -group_path_count 5 -digits 3 \
                -fields {slew cap fanout} >> $out/crossing_$check.rpt
        }
    }
}

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set unconstrained 0
set stream [open $out/unconstrained.rpt]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s+\S} $line]} { incr unconstrained }
}
close $stream
record unconstrained $unconstrained

# VERDICT
set failed [expr {$setup < 0 || $hold < 0 || $unconstrained > 0}]
foreach delay {max min} {
    set worst [dict get $worst_crossing $delay]
    if {$worst ne "" && [lindex $worst 0] < 0} { set failed 1 }
}
record status [expr {$failed ? "FAIL" : "PASS"}]
close $summary
puts "flat timing, grade $grade, $mode $corner: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns,\
      $unconstrained unconstrained, [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
