source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]

load_stage 5_1_grt
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
set drc_report $report_dir/5_2_route.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
stage_time "route: detailed route" $start
save_stage 5_2_route

# ANTENNAS
# The router cures antenna violations itself, and the kit's LEF carries no antenna rules, so this must stay 0.
set antenna_count [check_antennas -report_file $report_dir/5_2_route.antenna.rpt]
puts "route: $antenna_count antenna violations"

# Violations left are counted here and judged by the flow check against signoff/pending, so the routed
# database and its reports are kept either way.
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all {violation type:} [read [open $drc_report]]]
}
puts "route: $violations violations left"
write_def $build_dir/5_2_route.def

# REPORTS
extract_wire_parasitics $build_dir/5_2_route.spef
report_stage_timing 5_2_route
stage_time route $start
