u_combiner.scanning
u_strip0.record_valid
u_strip1.record_valid
u_strip2.record_valid
u_strip3.record_valid
u_strip0.peak_ready
u_strip1.peak_ready
u_strip2.peak_ready
u_strip3.peak_ready
u_register_port.core_read_data[0]
u_register_port.core_read_data[1]
u_register_port.core_read_data[2]
u_register_port.core_read_data[3]
