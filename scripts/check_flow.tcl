source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts common.tcl]

# STAGE
# The latest stage that the flow reached is judged, so CI reports the level as far as it goes.
set stage ""
foreach candidate {5_3_eco 5_2_route 5_1_grt 4_cts 3_place} {
    if {[file exists $build_dir/$candidate.odb]} {
        set stage $candidate
        break
    }
}
if {$stage eq ""} {
    puts "flow $level: no placed database in $build_dir"
    puts "CHECK_FLOW FAIL"
    exit 1
}
puts "flow $level: judging $stage"
load_stage $stage

# PENDING ROWS
# A miss listed in signoff/pending under flow_<level>_<item> is printed as listed and does not fail CI.
set pending {}
set pending_file $repo_dir/signoff/pending
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(flow_\S+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $handle
}

set failures 0
proc judge {item ok figure} {
    global level pending failures
    set key flow_${level}_$item
    if {$ok} {
        puts [format "pass    %-14s %s" $item $figure]
    } elseif {$key in $pending} {
        puts [format "listed  %-14s %s (signoff/pending: %s)" $item $figure $key]
    } else {
        puts [format "FAIL    %-14s %s" $item $figure]
        incr failures
    }
}

# CONSTRAINTS
# Every object that the SDC names must exist: a warning while the stage read it means a constraint matched
# nothing. The stage's own log is read, since the warnings go to the log and not to Tcl.
set stage_log $build_dir/logs/$stage.log
if {![file exists $stage_log]} {
    judge unmatched 0 "no log $stage_log"
} else {
    set handle [open $stage_log]
    set log_text [read $handle]
    close $handle
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|no objects|matched nothing|matches nothing)} $log_text]
    judge unmatched [expr {$unmatched == 0}] "$unmatched constraint warnings in $stage.log"
}
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints

# Parasitics follow the stage: extracted after detailed routing, estimated before.
set_wire_parasitics
if {$stage in {5_2_route 5_3_eco}} {
    extract_wire_parasitics $build_dir/check_flow.spef
} elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set unconstrained [regexp -all -line {^Warning:} $setup_text]
judge unconstrained [expr {$unconstrained == 0}] "$unconstrained check_setup warnings"

# PLACEMENT AND SUPPLIES
set placement_ok [expr {![catch {check_placement -verbose} placement_message]}]
judge placement $placement_ok [expr {$placement_ok ? "legal, macros included" : $placement_message}]

foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net} grid_message]}]
    judge supply_$net $grid_ok [expr {$grid_ok ? "connected" : $grid_message}]
}

# ROUTING
if {$stage in {5_2_route 5_3_eco}} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    judge unrouted [expr {$unrouted == 0}] "$unrouted nets without wires"

    set drc_report $report_dir/$stage.drc.rpt
    if {![file exists $drc_report]} {
        judge drc 0 "no router DRC report"
    } else {
        set handle [open $drc_report]
        set violations [regexp -all {violation type:} [read $handle]]
        close $handle
        judge drc [expr {$violations == 0}] "$violations router violations"
    }
} else {
    judge routed 0 "the flow stopped at $stage"
}

# LAST NETLIST
# The equivalence check in CI proves the netlist of the last stage that the flow reached.
write_verilog $build_dir/last_flow.v

# SLACK
set setup_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_ps [expr {[sta::worst_slack_cmd min] * 1e12}]
judge setup [expr {$setup_ps >= 0}] [format "worst setup %.1f ps" $setup_ps]
judge hold [expr {$hold_ps >= 0}] [format "worst hold %.1f ps" $hold_ps]

if {$failures > 0} {
    puts "CHECK_FLOW FAIL"
    exit 1
}
puts "CHECK_FLOW PASS"
