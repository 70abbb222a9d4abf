source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner [flow_setting CORNER slow_1p08V_125C]
set role [corner_role $corner]
set mode [flow_setting MODE func]
set view [flow_setting VIEW model]
set out_dir [flow_setting HANDOFF_DIR build/handoff]
set top_build [flow_setting HANDOFF_TOP_BUILD $build_dir]

# ABSTRACT
# The abstract is written from the database alone, so that a top of another
# release can be written in exactly the same session and compared.
if {$view eq "lef"} {
    read_db $top_build/final.odb
    file mkdir $out_dir/lef
    write_abstract_lef -bloat_occupied_layers $out_dir/lef/$design.lef
    exit
}

set spef [flow_setting SPEF build/signoff/$design/parasitics/$corner.spef]

# LIBRARIES
read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}.lib
foreach master $macro_masters {
    read_liberty [macro_liberty $master $corner]
}
foreach {block view_file} [array get block_libs] {
    read_liberty [string map [list ROLE $role] $view_file]
}

# LAYOUT AND PARASITICS
# The sign-off parasitics are read before the constraints, as sign-off does,
# so that the port budgets find their reference register on extracted wires.
read_db $top_build/final.odb
read_spef $spef

# CONSTRAINTS
# The model is written without driving cells, because a driver on the clock
# port would be counted into every arc. The Grade 1 derates follow the corner,
# as at sign-off.
if {$view eq "model"} {
    set ::env(SDC_NO_DRIVERS) 1
}
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# VIEWS
if {$view eq "sdc"} {
    file mkdir $out_dir/sdc
    write_sdc -digits 4 $out_dir/sdc/${design}_${mode}_$role.sdc
} else {
    file mkdir $out_dir/lib
    write_timing_model -library_name ${design}_${mode}_$corner $out_dir/lib/${design}_${mode}_$role.lib
}
