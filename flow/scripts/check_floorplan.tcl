# The check itself is plain Tcl in scripts/, so that it runs without the layout tools too.
set argv [list $::env(LEVEL) [file join $::env(BUILD_DIR) 3_place.def]]
source [file join [file dirname [file normalize [info script]]] .. .. scripts check_floorplan.tcl]
