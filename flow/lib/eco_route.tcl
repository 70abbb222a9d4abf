source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
set scratch_def [flow_setting ECO_SCRATCH $build_dir/eco/scratch.def]
set route_list [flow_setting ECO_ROUTE_LIST $build_dir/eco/route.txt]
set routed_def [flow_setting ECO_ROUTED $build_dir/eco/scratch_routed.def]
set eco_layers [flow_setting ECO_LAYERS Metal1-Metal3]
lassign [split $eco_layers -] bottom_layer top_layer
file mkdir $build_dir/reports

# SCRATCH DESIGN
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef [macro_lef $master]
}
foreach {block view} [array get block_lefs] {
    read_lef $view
}
read_def $scratch_def
set block [ord::get_db_block]

# HELD WIRING
# Every net but the ones to route becomes special, with its shapes as special
# wires, so that the router neither moves nor reroutes it. The router extends
# the ends of a special wire of shape type NONE by half its width, so the
# shapes are given a type that it takes as drawn.
set route_nets [dict create]
set channel [open $route_list]
foreach name [split [read $channel] \n] {
    if {$name ne ""} {
        dict set route_nets $name 1
    }
}
close $channel

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $route_nets [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            error "net [$net getName] to route already has wiring"
        }
        dict unset route_nets [$net getName]
        continue
    }
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire [$shape getTechVia] $x $y COREWIRE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
            }
        }
        odb::dbWire_destroy $wire
        incr held
    }
    $net setSpecial
}
if {[dict size $route_nets] > 0} {
    error "nets to route not in $scratch_def: [dict keys $route_nets]"
}
puts "eco route: $held nets held as special wiring"

# ROUTING
set_routing_layers -signal $eco_layers
global_route -allow_congestion -verbose
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1 {*}[flow_setting ECO_ROUTE_OPTIONS ""]
check_antennas -report_file $build_dir/reports/eco_route_antennas.rpt

# Only the routed nets are read back, so the held wiring is dropped first.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
write_def $routed_def
