# Worst setup and hold slack of one level at one corner, for the fill's estimate.
# FILL_LIBS, FILL_NETLIST, FILL_TOP, FILL_SDC, FILL_SPEF and FILL_OUT come from the environment.

proc need {path} {
    if {![file readable $path]} {
        puts "FAIL: missing $path"
        exit 1
    }
    return $path
}

foreach lib $::env(FILL_LIBS) { read_liberty [need $lib] }
read_verilog [need $::env(FILL_NETLIST)]
link_design $::env(FILL_TOP)
read_spef [need $::env(FILL_SPEF)]

# The sign-off's written constraints give loads in fF and carry no set_units line.
set_cmd_units -capacitance fF
read_sdc [need $::env(FILL_SDC)]

set setup [worst_slack -max]
set hold [worst_slack -min]
set out [open $::env(FILL_OUT) w]
puts $out "spef\t$::env(FILL_SPEF)"
puts $out "core_period\t[format %.4f [get_property [get_clocks core_clk] period]]"
puts $out "setup_wns\t[format %.4f $setup]"
puts $out "hold_wns\t[format %.4f $hold]"
close $out
report_checks -path_delay max -digits 4 -fields {cap slew} > [file rootname $::env(FILL_OUT)]_setup.rpt
report_checks -path_delay min -digits 4 -fields {cap slew} > [file rootname $::env(FILL_OUT)]_hold.rpt
puts "setup [format %.4f $setup] ns, hold [format %.4f $hold] ns"
