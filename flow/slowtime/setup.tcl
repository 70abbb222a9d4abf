# DESIGN
set design slowtime
set build_dir [flow_setting BUILD_DIR build/slowtime]
set netlist [flow_setting NETLIST $build_dir/synth.v]
set sdc_files [flow_setting SDC constraints/slowtime_func.sdc]
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}
set partition_lef build/rx_channel/rx_channel.lef
set block_lefs(rx_channel) $partition_lef
set block_libs(rx_channel) build/rx_channel/rx_channel_ROLE.lib

# FLOORPLAN
set die_sites 10363             ;# 4 x 1236.00 + 3 x 10.08 um
set die_rows 369                ;# 2 + 327 + 2 + 38 rows
set utilization_limit 100.0
set growth_after_synthesis 1.15

# PARTITIONS
set partition_master rx_channel
set partition_pitch 1246.08     ;# partition and one channel
set partition_y 7.56            ;# two rows of south port buffers, so a VSS rail meets the partition
set reset_stage_pattern {u_strip%d.u_reset.stage*}

# RECORD SRAMS
# Side by side at the west end of the strip, over the SRAM column of
# u_channel0, so that no partition's traffic to the combiner passes under them.
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_x {4.80 431.04}        ;# keep-outs from 0 to 852.48 um
set sram_y 1273.86              ;# bottom on row 337, 2.18 um under the north edge
set sram_halo_x 4.80
set sram_halo_y 7.56

# PINS
set pin_layer Metal4
set west_pin_layer Metal3
set clock_pin_x 2487.36         ;# middle of the north edge
set clock_pin_clearance 20.16
set north_pin_start 1856.64     ;# reg_*, resets, test and scan, about the clock pin
set north_pin_end 2666.40
set det_pin_start 857.28        ;# det_* east of the record SRAMs' keep-outs
set det_pin_pitch 4.80
set west_pin_start 1253.70      ;# tx_* under the keep-out of SRAM 0
set west_pin_pitch 3.78
set input_buffers_at_pins 1     ;# the hand-off model lumps each input's net

# ROUTING
set signal_layers Metal1-Metal5
set clock_layers Metal4-Metal5

# SCAN
# Chains 0 to 15 run inside the partitions, with a retiming flop at each end of
# the strip. The strip has three core chains and one host chain, and keeps every
# reset synchronizer stage and the retiming flops out.
set scan_enable scan_en
set scan_chain_ports {
    core_clk {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}}
    host_clk {{scan_in[19] scan_out[19]}}
}
set scan_exclude {*u_core_reset.* *u_host_reset.* *u_reset.* *u_strip_reset.* *u_sequencer_reset.* *u_combiner_reset.* *u_detector_reset.* *u_record_reset.*
    *scan_in_retimed* *scan_out_retimed* spare_*}
set scan_no_chain_end {*_sync.stage1*}

# PLACEMENT
set place_density 0.55
# The strip's horizontal tracks run short where a TopMetal1 strap's via stacks
# cross the combiner's array traffic (15 gcells over capacity at 7.14 ns), so
# the placer spreads the cells of congested gcells.
set place_routability_driven 1
set scan_enable_rebuild 1       ;# rebuffer scan_en by location at the clock stage
set capacitance_margin 40       ;# record SRAM outputs: routed wire went 2.3x over the placed estimate

# SPARE CELLS
# The strip is one band of 39 rows, so the grid is a single line of clusters
# 237 um apart, and every cell of the strip is within 140 um of a centre.
set spare_prefix spare_
set spare_reach 150.0           ;# um, Euclidean, cell centre to cluster outline
set spare_reach_margin 15.0     ;# um, for cells that later placement and repair move or add
set spare_pitch {240.0 180.0}
set spare_clearance 10.0        ;# um kept free around macro and port pins
set spare_cluster {
    sg13g2_sdfrbpq_1 2  sg13g2_nand2_1 4  sg13g2_nor2_1 4  sg13g2_inv_1 2
    sg13g2_mux2_1 1  sg13g2_xor2_1 1  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1
    sg13g2_buf_4 1  sg13g2_dlygate4sd3_1 1
}
set spare_cluster_shapes {3 2 1}  ;# rows, tried in turn
set spare_tie_high {sg13g2_nand2_1}

# Register and control changes land near the register file and the frame
# sequencer, so a bank of 26 two-input gates stands between them.
set spare_bank {
    sg13g2_nand2_1 14  sg13g2_nor2_1 10  sg13g2_xor2_1 2  sg13g2_inv_1 6
    sg13g2_mux2_1 2  sg13g2_buf_4 1
}
set spare_bank_shapes {4 3 2}
set spare_bank_near {u_register_file u_frame_sequencer}
set spare_bank_reach 300.0      ;# um from each centroid

set revision_ties {u_register_file.gen_revision*.u_revision.u_tie_*}
set revision_bits 8
