# CORE CLOCK
create_clock -name core_clk -period 40.0 [get_ports core_clk]
source constraints/rx_channel_common.sdc

# TEST PINS
# Shift mode: reset synchronizers bypassed at the top and every scan flop shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ALL PORTS
# Every pin gets 12.0 ns of the 40 ns period. On scan_in and scan_out this covers the path from the
# top's retiming flops over the strip to the pins and back. Pins wired to the top's own ports (rfft_*,
# test_mode, scan_en, and core_rst_n, the raw pin while test_mode is high) take the top's 10.0 ns and
# up to 2.0 ns for its buffers and wires to this partition.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 12.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 12.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
