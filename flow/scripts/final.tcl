source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]

# The spare-cell layouts of release 1.3 come from the spares stage.
load_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_3_eco"}]
set ::clock_tree_built 1
read_constraints
set_wire_parasitics

# FILL
# A metal-only change keeps the fill of its start.
if {![info exists ::env(FINAL_FILL)] || $::env(FINAL_FILL)} {
    filler_placement $fill_cells
}
global_connect
check_placement -verbose

# LAYOUT
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final.pwr.v

# PARASITICS
# The timing views are written from this file, one corner a session.
extract_wire_parasitics $build_dir/6_final.spef
report_stage_timing 6_final

# GDS
# KLayout merges the cells' GDS into the DEF. The macros have no layout of their own, so their cells may stay
# empty. The technology file is generated into the build folder, where its LEF paths resolve.
set object_dir $build_dir/objects
file mkdir $object_dir
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeregfile_128x64.lef
set gds_files [lmap flavour {R L SL} {file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds}]
if {$block_views ne ""} {
    lappend lef_files $block_views/$block_master.lef
    lappend gds_files $block_views/$block_master.gds
}
exec python3 $flow_home/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $object_dir/klayout.lyt --lef-files {*}$lef_files --reference-dir $build_dir >& $build_dir/logs/6_gds.log
exec env GDS_ALLOW_EMPTY=fakeregfile.* klayout -zz -rd design_name=$level -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$object_dir/klayout.lyt -rd layer_map= -r $flow_home/util/def2stream.py >>& $build_dir/logs/6_gds.log
file mkdir $build_dir/views
file copy -force $build_dir/6_final.gds $build_dir/views/$level.gds

# PICTURE
exec env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final openroad -exit -no_splash $script_dir/image.tcl \
    >& $build_dir/logs/6_image.log
stage_time final $start
