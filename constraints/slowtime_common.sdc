# UNCERTAINTY
set_clock_uncertainty -setup 0.24 [get_clocks {core_clk host_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk host_clk}]

# GRADE 1 SET-UP
if {[info exists ::env(GRADE1_TCL)]} {
    source $::env(GRADE1_TCL)
} else {
    source build/grade1/grade1.tcl
}

# DRIVERS AND LOADS
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# REGISTER PORT CROSSINGS
# The request level and its held write, address and data registers go from host_clk to core_clk.
# The acknowledge, core-alive and read-data registers go back. The levels pass through sync_2ff and
# the held words are stable while a level is up, so each direction is bounded at one core period,
# with no clock latency and no hold check.
set host_to_core [get_cells {u_register_port?host_request* u_register_port?hold_*}]
set core_to_host [get_cells {u_register_port?core_ack* u_register_port?core_alive* u_register_port?core_read_data*}]
set_max_delay $core_period_ns -ignore_clock_latency -from $host_to_core -to [get_clocks core_clk]
set_false_path -hold -from $host_to_core -to [get_clocks core_clk]
set_max_delay $core_period_ns -ignore_clock_latency -from $core_to_host -to [get_clocks host_clk]
set_false_path -hold -from $core_to_host -to [get_clocks host_clk]
