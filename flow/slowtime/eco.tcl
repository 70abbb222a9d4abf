# POST-ROUTE REPAIR
# The core reset runs the length of the strip, and its recovery paths come
# out of detailed routing a little worse than their global route, so the top
# gets more rounds than the partition.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
repair_after_route 4 setup more
# Hold is repaired to 0.1 ns, because sign-off read hold on the divider's
# gated pipeline up to 0.06 ns worse than the flow's extraction (-0.007 ns
# against +0.054 ns). Slew gets a 30% margin for the same reason (1.046 ns
# against 1.0 ns after a 20% margin).
read_constraints free
repair_after_route 2 both -hold_margin 0.1 -slew_margin 30
read_constraints held

# LAST SLEW ECO
# The router's repair calls repair_design only on a pin that its own
# extraction finds over the limit, while sign-off, which reads the slow corner
# with maximum RC, still found six pins at 1.046 ns. One round of repair_design
# with a 30% slew margin, then the touched nets are routed again.
read_constraints free
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20

# Only new and resized cells may move, since the others keep their wires.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
            && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
                lappend touched $net
            }
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "last slew ECO: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
read_constraints held
