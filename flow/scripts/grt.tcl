source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]

load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/5_1_grt.congestion.rpt -verbose
stage_time "grt: route" $start

# REPAIR
# Slew and load were repaired at placement. A second repair_design on global-route wires buffered most nets of
# the top, over the partitions, and the routes no longer fitted.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
check_antennas -report_file $report_dir/5_1_grt.antenna.rpt
report_stage_timing 5_1_grt
save_stage 5_1_grt
stage_time grt $start
