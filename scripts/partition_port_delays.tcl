# SETTINGS
set signoff_top $::env(PORT_TOP_SIGNOFF)
set signoff_partition $::env(PORT_PARTITION_SIGNOFF)
set out_file $::env(PORT_OUT)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc need {path} {
    if {![file readable $path]} {
        puts "partition port delays: FAIL, missing $path"
        exit 1
    }
    return $path
}

# FLAT DESIGN AT THE SLOW CORNER
read_liberty [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [need $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
read_liberty [need $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
read_verilog [need $signoff_partition/layout/final.v]
read_verilog [need $signoff_top/layout/final.v]
link_design slowtime
read_spef [need $signoff_top/parasitics/slow_1p08V_125C.spef]
foreach partition $partitions {
    read_spef -path $partition [need $signoff_partition/parasitics/slow_1p08V_125C.spef]
}
# PORT REFERENCE
# The top's port budgets count from the register that the top's own session
# chose (flat timing's top.tsv), not from a mean over the partitions' too.
set references {}
set stream [open [need $::env(PORT_TOP_REFERENCE)]]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] key clock pin
    if {$key eq "reference"} {
        dict set references $clock $pin
    }
}
close $stream
proc after_helper {command code result op} {
    if {[string match */signoff/sdc.tcl [lindex $command end]]} {
        proc ::at_mean_arrival {clock} {
            list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]
        }
    }
}
trace add execution source leave after_helper

set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
source constraints/slowtime_func.sdc
set_propagated_clock [get_clocks core_clk]

# ARRIVALS
# Rising and falling, early and late arrivals of a pin, as report_arrival prints them.
proc arrivals {pin kind} {
    if {[catch {with_output_to_variable text [list report_$kind -digits 4 $pin]} message]} {
        if {$kind eq "required"} {
            return {}
        }
        puts "partition port delays: FAIL, report_$kind [get_full_name $pin]: $message"
        exit 1
    }
    set values {}
    foreach {all early late} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $text] {
        lappend values $early $late
    }
    return $values
}

# Each partition's registers count from their mean clock arrival, as its own
# constraints do, so a port's outside delay is its data arrival (input) or the
# time before its required time (output) against that mean.
set stream [open $out_file w]
puts $stream "partition\tport\tdirection\toutside_ns"
foreach partition $partitions {
    set clocks [get_pins -quiet $partition/*/CLK]
    set sum 0.0
    set count 0
    foreach pin $clocks {
        set values [arrivals $pin arrival]
        if {[llength $values] < 2} {
            continue
        }
        lassign $values early late
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    if {$count == 0} {
        puts "partition port delays: FAIL, no clock arrival inside $partition"
        exit 1
    }
    set mean [expr {$sum / $count}]
    puts [format "%s: %d of %d clock pins timed, mean arrival %.3f ns" $partition $count [llength $clocks] $mean]
    foreach pin [get_pins $partition/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        # test_mode and scan_en are held low in this mode
        if {$port in {core_clk test_mode scan_en}} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set values [lmap {early late} [arrivals $pin arrival] {set late}]
            if {![llength $values]} {
                continue
            }
            set outside [expr {[tcl::mathfunc::max {*}$values] - $mean}]
            puts $stream [format "%s\t%s\tinput\t%.3f" $partition $port $outside]
        } else {
            # An output that no top register or port reads has no required time.
            set values [lmap {early late} [arrivals $pin required] {set late}]
            if {![llength $values]} {
                puts $stream [format "%s\t%s\toutput\tunread" $partition $port]
                continue
            }
            set outside [expr {$mean + $core_period_ns - [tcl::mathfunc::min {*}$values]}]
            puts $stream [format "%s\t%s\toutput\t%.3f" $partition $port $outside]
        }
    }
}
close $stream
puts "partition port delays: wrote $out_file"
