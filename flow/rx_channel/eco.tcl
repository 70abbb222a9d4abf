# POST-ROUTE REPAIR
# Extracted wires can break timing and slew limits that the global route's
# estimate met (long reset nets did), so the routed block is repaired again.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
repair_after_route 2 setup
read_constraints free
if {[worst_slack -min] < 0} {
    repair_after_route 2 both
}
read_constraints held

# Slew and load once more with the test pins free. With scan_en held the timer
# gives its tree no slew, so the repairs above can leave it weak, while
# sign-off checks that tree in both modes.
read_constraints free
repair_after_route 2 setup
read_constraints held
