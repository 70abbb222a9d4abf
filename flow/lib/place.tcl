source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl
set stage_input $build_dir/floorplan.odb
source flow/lib/read_design.tcl
file mkdir $build_dir/reports

# FIRST PLACEMENT
set place_modes {-timing_driven}
if {[info exists place_routability_driven] && $place_routability_driven} {
    lappend place_modes -routability_driven
}
global_placement {*}$place_modes -density $place_density

# SPARE CELLS
source flow/lib/spares.tcl

# SCAN CHAINS
scan_stitch $scan_chain_ports $scan_no_chain_end
check_spares_off_chains

# FINAL PLACEMENT
global_placement -incremental {*}$place_modes -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $build_dir/reports/placed_setup_unrepaired.rpt
write_db $build_dir/placed_unrepaired.odb

# Timing repair with ideal clocks, so that the placed database shows what the
# logic can reach. Its slack before this step is printed above.
repair_timing -setup
retie_constant_trees
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD -error_file $build_dir/reports/placed_grid_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/placed_grid_vss.rpt

write_db $build_dir/placed.odb
write_def $build_dir/placed.def

# REPORTS
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build_dir/reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build_dir/reports/placed_hold.rpt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/placed_electrical.rpt
global_route -allow_congestion -congestion_report_file $build_dir/reports/placed_congestion.rpt
