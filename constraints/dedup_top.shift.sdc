set sdc_mode shift
source [file join [file dirname [info script]] dedup_top.common.tcl]
