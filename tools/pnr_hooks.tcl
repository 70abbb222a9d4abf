# The router's own commands that the flow needs, behind procs of neutral name.
# The flow sources this file through PNR_HOOKS, which pnr.mk sets.

# LAYERS OF A NET
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# REPAIR ON THE ROUTED DATABASE
# kind is setup or both; more adds the router's extra rounds for the last few
# paths. Each round extracts again with the platform's rules.
proc repair_after_route {rounds kind {more ""}} {
    set options [list -rounds $rounds -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]]
    if {$kind eq "setup"} {
        lappend options -skip_hold
    } elseif {$kind ne "both"} {
        error "repair_after_route: kind $kind is neither setup nor both"
    }
    if {$more eq "more"} {
        lappend options -more_rounds
    }
    repair_routed_timing {*}$options
}

# WIRING CHECK
proc check_routed_wiring {} {
    check_wiring
}
