# The router's own commands that the flow needs, behind procs of neutral name.
# The flow sources this file through PNR_HOOKS, which pnr.mk sets.

# LAYERS OF A NET
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# REPAIR ON THE ROUTED DATABASE
# kind is setup or both. Options: more (the router's extra rounds for the last
# few paths), -hold_margin NS, -slew_margin PERCENT. Each round extracts again
# with the platform's rules.
proc repair_after_route {rounds kind args} {
    set options [list -rounds $rounds -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]]
    if {$kind eq "setup"} {
        lappend options -skip_hold
    } elseif {$kind ne "both"} {
        error "repair_after_route: kind $kind is neither setup nor both"
    }
    while {[llength $args] > 0} {
        set args [lassign $args option]
        switch -- $option {
            more {
                lappend options -more_rounds
            }
            -hold_margin {
                set args [lassign $args value]
                lappend options -hold_margin $value
            }
            -slew_margin {
                set args [lassign $args value]
                lappend options -design_args [list -slew_margin $value]
            }
            default {
                error "repair_after_route: unknown option $option"
            }
        }
    }
    repair_routed_timing {*}$options
}

# WIRING CHECK
proc check_routed_wiring {} {
    check_wiring
}
