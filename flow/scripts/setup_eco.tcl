# SETUP PASS
# The ECO stage in func alone, ahead of its shift pass, on a level whose routed database still misses setup: the
# repair runs on the extracted wires and the router reroutes only what it touched.
set eco_pass {repairs setup input 5_2_route output 5_2_setup}
source [file join [file dirname [info script]] eco.tcl]
