# CLOCKS
# The core period is the grade's (constraints/grade_125.sdc or constraints/grade_140.sdc, read first).
if {![info exists core_period_ns]} {
    source constraints/grade_140.sdc
}
create_clock -name core_clk -period $core_period_ns [get_ports core_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
source constraints/slowtime_common.sdc

# TEST PINS
# Functional mode holds scan and test low. The flow reads this file with SDC_TEST_PINS=free so that
# shift paths get hold repair. Sign-off always reads it with the pins held.
if {![info exists ::env(SDC_TEST_PINS)] || $::env(SDC_TEST_PINS) ne "free"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set host [at_mean_arrival host_clk]

# SOUTH EDGE, RANGE FFT STREAMS
set rfft_inputs [get_ports {rfft*_valid rfft*_i[*] rfft*_q[*] rfft*_chirp[*] rfft*_bin[*]}]
set_input_delay {*}$core -max 3.2 $rfft_inputs
set_input_delay {*}$core -min 0.0 $rfft_inputs
set_output_delay {*}$core -max 3.2 [get_ports rfft*_ready]
set_output_delay {*}$core -min 0.0 [get_ports rfft*_ready]

# NORTH EDGE, DETECTION RECORDS
set det_outputs [get_ports {det_valid det_data[*] det_last}]
set_output_delay {*}$core -max 4.4 $det_outputs
set_output_delay {*}$core -min 0.0 $det_outputs
set_input_delay {*}$core -max 4.0 [get_ports det_ready]
set_input_delay {*}$core -min 0.0 [get_ports det_ready]

# WEST EDGE, TRANSMITTERS
set_output_delay {*}$core -max 4.0 [get_ports tx_*]
set_output_delay {*}$core -min 0.0 [get_ports tx_*]

# NORTH EDGE, REGISTER PORT
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$host -max 8.0 $reg_inputs
set_input_delay {*}$host -min 0.0 $reg_inputs
set_output_delay {*}$host -max 9.0 $reg_outputs
set_output_delay {*}$host -min 0.0 $reg_outputs

# NORTH EDGE, TEST AND SCAN
# Chain 19 belongs to the host domain, the others to the core domain. scan_in[15:0] and scan_out[15:0]
# end on retiming flops under their pins, so these budgets stop short of the partitions.
set core_test_inputs [delete_from_list [get_ports {test_mode scan_en scan_in[*]}] [get_ports {scan_in[19]}]]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[19]}]]
set_input_delay {*}$core -max 4.0 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max 4.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$host -max 4.0 [get_ports {scan_in[19]}]
set_input_delay {*}$host -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$host -max 4.0 [get_ports {scan_out[19]}]
set_output_delay {*}$host -min 0.0 [get_ports {scan_out[19]}]

# RESET PINS
# In this mode the raw resets only reach the asynchronous clears of the reset_sync stages, whose
# release is synchronized, so each pin is bounded at one core period (the limits' crossing bound) with no hold check.
set_max_delay $core_period_ns -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]
