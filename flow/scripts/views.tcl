source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set source_stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]

load_stage $source_stage

# The view is written without driving cells on the ports, because the one on the clock port would be counted
# into every arc.
set ::port_driver 0
set ::clock_tree_built [expr {$source_stage ne "3_place"}]
read_constraints
set_wire_parasitics
set spef $build_dir/$source_stage.spef
if {[file exists $spef]} {
    read_spef -corner $corner $spef
} else {
    estimate_parasitics -placement
}

file mkdir $build_dir/views
write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/views/${level}_$corner.lib
write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
