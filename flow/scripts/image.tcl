source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_final"}]

read_def $build_dir/$stage.def
save_image -width 1600 $report_dir/$stage.png
