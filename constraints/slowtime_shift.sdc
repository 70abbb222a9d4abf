# GRADE
# The crossing bound in slowtime_common.sdc is the grade's core period (constraints/grade_125.sdc or
# constraints/grade_140.sdc, read first), in this mode too.
if {![info exists core_period_ns]} {
    source constraints/grade_140.sdc
}

# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
source constraints/slowtime_common.sdc

# TEST PINS
# Shift mode: every reset synchronizer bypassed and every scan flop shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set host [at_mean_arrival host_clk]

# HOST DOMAIN PORTS
# With test_mode high the raw resets reach the registers directly, so they are timed like data.
set host_inputs [get_ports {host_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[19]}]
set host_outputs [get_ports {reg_ack reg_rdata[*] scan_out[19]}]
set_input_delay {*}$host -max 10.0 $host_inputs
set_input_delay {*}$host -min 0.0 $host_inputs
set_output_delay {*}$host -max 10.0 $host_outputs
set_output_delay {*}$host -min 0.0 $host_outputs

# CORE DOMAIN PORTS
set core_inputs [delete_from_list [all_inputs -no_clocks] $host_inputs]
set core_outputs [delete_from_list [all_outputs] $host_outputs]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
