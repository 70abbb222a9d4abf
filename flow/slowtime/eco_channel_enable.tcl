source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl
source flow/slowtime/setup.tcl
set eco_hold_margin 0.05          ;# as the frozen top's post-route repair
set frozen_dir $build_dir
set build_dir [flow_setting ECO_BUILD build/slowtime_eco1]
set patch_file [flow_setting ECO_PATCH $build_dir/patch.txt]
set ::eco_prefix eco1_
set ::eco_tie_count 0
set ::eco_scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set ::clock_tree_built 1
file mkdir $build_dir/reports

# FROZEN TOP
read_stage $frozen_dir/final.odb $flow_corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4-Metal5 0.0
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets [$net getName]
    }
}
route_nets_on_layers $clock_layers [get_nets $trunk_nets]

# The frozen top's own dont-touch marks, restored at the end
set frozen_dont_touch_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
set frozen_dont_touch_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]

extract_corners
puts [format "eco: frozen top, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
set before [eco_snapshot]

# PATCH
remove_fillers
global_route -start_incremental
eco_apply_patch $patch_file
puts "eco: [llength $::eco_new_cells] cells and [llength $::eco_new_registers] registers added,\
    [llength $::eco_rewired] pins rewired, [llength $::eco_removed] cells removed"

# PLACEMENT
# New cells go into free sites next to their logic, with every frozen cell held.
eco_initial_places
eco_legalise $::eco_new_cells

# Clock leaves, reset nets and scan enables take one more load each, up to the
# kit's fanout limit of 8, and the new flops join the nearest core chain link.
eco_join_registers 8
eco_stitch core_clk
report_checks -through [eco_new_pins] -path_delay max -group_path_count 10 -digits 3 \
    -format full_clock_expanded > $build_dir/reports/eco_new_setup_before.rpt
report_checks -through [eco_new_pins] -path_delay min -group_path_count 10 -digits 3 \
    -format full_clock_expanded > $build_dir/reports/eco_new_hold_before.rpt

# REPAIR
# One round of slew and hold repair, on the new and touched nets only. Every
# other cell and net is marked dont-touch for it, and hold is repaired with the
# test pins free, so that the new scan links get repaired too.
set touched [eco_changed_nets $before]
eco_hold_untouched $touched
repair_design -slew_margin 30 -cap_margin 20
read_constraints free
repair_timing_in_place -hold -hold_margin $eco_hold_margin
read_constraints held
if {[worst_slack -max] < 0} {
    repair_timing_in_place -setup
}
eco_release_untouched $frozen_dont_touch_cells $frozen_dont_touch_nets
eco_legalise [eco_new_instances $before]

# ROUTING
# Only the touched nets lose their wires. The router may still move neighbours
# and the clock trunks, which the sign-off's goal on rerouted nets bounds.
set touched [eco_changed_nets $before]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion.rpt
puts "eco: [llength $touched] nets routed again"
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
if {[check_antennas -report_file $build_dir/reports/route_antennas.rpt] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 0
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 -verbose 1
}

# ROUTED REPORTS
# Named as the flow's route stage names them, so that the flow report check reads the ECO as it
# reads each level.
extract_corners
foreach role [lmap corner $flow_corners {corner_role $corner}] {
    puts [format "eco: routed, worst slack %s: setup %.3f ns, hold %.3f ns" $role \
        [worst_slack -max -corner $role] [worst_slack -min -corner $role]]
    report_checks -path_delay max -corner $role -group_path_count 10 -digits 3 \
        -format full_clock_expanded > $build_dir/reports/route_setup_$role.rpt
    report_checks -path_delay min -corner $role -group_path_count 10 -digits 3 \
        > $build_dir/reports/route_hold_$role.rpt
}
detailed_route -check_only -output_drc $build_dir/reports/route_drc_check.rpt

# FILL AND SUPPLIES
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
check_routed_wiring

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
eco_write_figures $before $build_dir/reports/eco_figures.txt

# REPORTS
extract_corners
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach role [lmap corner $flow_corners {corner_role $corner}] {
    puts [format "worst slack %s: setup %.3f ns, hold %.3f ns" $role \
        [worst_slack -max -corner $role] [worst_slack -min -corner $role]]
    report_checks -path_delay max -corner $role -group_path_count 10 -digits 3 \
        -format full_clock_expanded > $build_dir/reports/final_setup_$role.rpt
    report_checks -path_delay min -corner $role -group_path_count 10 -digits 3 \
        > $build_dir/reports/final_hold_$role.rpt
    report_checks -through [eco_new_pins] -path_delay max -corner $role -group_path_count 10 -digits 3 \
        -format full_clock_expanded > $build_dir/reports/eco_new_setup_after_$role.rpt
    report_checks -through [eco_new_pins] -path_delay min -corner $role -group_path_count 10 -digits 3 \
        -format full_clock_expanded > $build_dir/reports/eco_new_hold_after_$role.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.rpt
report_clock_skew -digits 3
report_design_area
