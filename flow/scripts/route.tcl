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

# The router stops a call when its count of violations no longer falls, and a further call goes on from the
# wires left and rips them up anew. On the top of commit 42fe8da the first call left 65 violations at two pin-dense
# spots (more nets than tracks over OA332 cells), the second left them, and the third closed the route; so up to
# three further calls are made while violations are left. What the last call leaves is judged below.
proc drc_count {report} {
    if {![file exists $report]} {
        error "route: the router wrote no violation report $report"
    }
    set listing [open $report]
    set count [regexp -all {violation type:} [read $listing]]
    close $listing
    return $count
}
for {set call 2} {$call <= 4 && [drc_count $drc_report] > 0} {incr call} {
    puts "route: [drc_count $drc_report] violations after call [expr {$call - 1}], calling again"
    detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
}
stage_time "route: detailed route calls" $start
save_stage 5_2_route

# ANTENNAS
# The router cures antenna violations itself, and the kit's LEF carries no antenna rules, so this must stay 0.
set antenna_count [check_antennas -report_file $report_dir/5_2_route.antenna.rpt]
puts "route: $antenna_count antenna violations"

# Violations left are counted here and judged by the flow check against signoff/pending, so the routed
# database and its reports are kept either way.
set violations [drc_count $drc_report]
puts "route: $violations violations left"
write_def $build_dir/5_2_route.def

# REPORTS
extract_wire_parasitics $build_dir/5_2_route.spef
report_stage_timing 5_2_route
stage_time route $start
