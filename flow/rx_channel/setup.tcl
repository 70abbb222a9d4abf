# DESIGN
set design rx_channel
set build_dir [flow_setting BUILD_DIR build/rx_channel]
set netlist [flow_setting NETLIST $build_dir/synth.v]
set sdc_files [flow_setting SDC constraints/rx_channel_func.sdc]
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}

# FLOORPLAN
# The side is fixed at RTL freeze from the synthesized area (doc: Floorplan).
set die_sites 2575              ;# 1236.00 um at 0.48 um
set die_rows 327                ;# 1236.06 um at 3.78 um
set utilization_limit 66.0      ;# routed, cells and macros over the core
set growth_after_synthesis 1.15 ;# clock tree, repair and hold buffers

# SRAM column, banks sorted by hierarchical name
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_column_x 0.0
set sram_column_y 128.52        ;# 34 rows of south band
set sram_pair_pitch 491.40      ;# 130 rows, bank 0 to bank 2
set sram_face_pitch 291.06      ;# 77 rows, bank 0 to bank 1, leaves a 99.72 um pin channel
set sram_halo_x 4.80
set sram_halo_y 7.56

# PINS
set pin_layer Metal4
set south_pin_start 700.32      ;# first rfft pin, above the ingress end of the south band
set south_pin_pitch 5.28
set north_pin_start 796.80
set north_pin_end 1231.20
set clock_pin_x 1010.40         ;# middle of the east logic region
set clock_pin_clearance 20.16

# ROUTING
set signal_layers Metal1-Metal5
set clock_layers Metal4-Metal5
set route_layer_adjustments {0.20 0.0 0.0}  ;# held back on Metal2, Metal3 and Metal4-Metal5

# SCAN
set scan_enable scan_en
set scan_chain_ports [list core_clk [lmap chain {0 1 2 3} {list "scan_in\[$chain\]" "scan_out\[$chain\]"}]]
set scan_exclude {*reset_sync* *u_reset*stage* spare_*}
set scan_no_chain_end {*stage1*}
set scan_ends_at_pins 1         ;# chains start and end beside the north scan pins

# PLACEMENT
set place_density 0.62

# SPARE CELLS
# A square grid at this pitch puts every cell within 127 um of a cluster's
# centre, which leaves room for the clusters that move off macros and pins.
set spare_prefix spare_
set spare_reach 150.0           ;# um, Euclidean, cell centre to cluster outline
set spare_reach_margin 15.0     ;# um, for cells that later placement and repair move or add
set spare_pitch {180.0 180.0}
set spare_clearance 10.0        ;# um kept free around macro and port pins
set spare_cluster {
    sg13g2_sdfrbpq_1 2  sg13g2_nand2_1 4  sg13g2_nor2_1 4  sg13g2_inv_1 2
    sg13g2_mux2_1 1  sg13g2_xor2_1 1  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1
    sg13g2_buf_4 1  sg13g2_dlygate4sd3_1 1
}
set spare_cluster_shapes {3 2 1}  ;# rows, tried in turn
set spare_tie_high {sg13g2_nand2_1}
