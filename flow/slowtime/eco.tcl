# POST-ROUTE REPAIR
# The core reset runs the length of the strip, and its recovery paths come
# out of detailed routing a little worse than their global route, so the top
# gets more rounds than the partition.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
repair_after_route 4 setup more
read_constraints free
if {[worst_slack -min] < 0} {
    repair_after_route 2 both
}
read_constraints held

# Slew and load once more with the test pins free, as in the partition. The
# repairs above rebuffer the scan-enable tree for timing, and the record SRAMs'
# outputs can end up over their 64 fF limit.
read_constraints free
repair_after_route 2 setup
read_constraints held
