source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]

# A pass of the stage of its own (setup_eco) names its repairs, start and result in eco_pass. A level whose
# routed database first takes that pass starts the stage from its result.
if {[info exists eco_pass]} {
    set eco_input [dict get $eco_pass input]
    set eco_output [dict get $eco_pass output]
} else {
    set eco_input [expr {[info exists eco_start] ? $eco_start : "5_2_route"}]
    set eco_output 5_3_eco
}
load_stage $eco_input
set ::clock_tree_built 1

# CONSTRAINTS
# A session holds one mode's constraints, so the stage repairs in one mode, chosen by the level's settings:
# - shift: the earlier stages repair hold with the func constraints, whose crossings have no hold relation. In
#   shift all clocks are timed together, so a few paths between domains (held words of the handshakes, lockup
#   latches) still miss hold after routing; they are repaired here with the shift constraints.
# - func: the last setup misses of the routed database are repaired on its extracted wires.
set repairs [expr {[info exists eco_repairs] ? $eco_repairs : {slew shift_hold}}]
if {[info exists eco_pass]} {
    set repairs [dict get $eco_pass repairs]
}
set eco_mode [expr {"setup" in $repairs ? "func" : "shift"}]
if {"setup" in $repairs && "shift_hold" in $repairs} {
    error "eco: setup (func) and shift_hold (shift) need sessions of their own"
}
if {$eco_mode eq "func"} {
    read_constraints
} else {
    read_sdc $repo_dir/constraints/$level.shift.sdc
    set ::constraint_mode shift
    set flow_constraints $repo_dir/constraints/$level.flow.tcl
    if {[file exists $flow_constraints]} {
        source $flow_constraints
    }
}
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
extract_wire_parasitics $build_dir/$eco_output.before.spef
puts [format "eco: %s-mode worst setup %.1f ps, worst hold %.1f ps before repair" $eco_mode \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Cells that are already placed keep their places and sizes where the repair leaves them, so that only new and
# resized cells move.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Slew is repaired first on the routed wires: a few hold buffers of the earlier stages drive long wires. The
# shift-mode repairs run only where the level's settings ask for them, because that session cannot see the func
# mode's setup: at the top they put buffers on dec_ready and lost more than 100 ps there, and its shift-mode
# misses are the partitions' stream inputs, which no buffer in the top should take.
global_route -start_incremental
# In func, scan_en is held at 0 by case analysis, which would leave its tree out of the slew repair although
# sign-off measures slew on it; its case is lifted while slew is repaired.
proc repair_slew {} {
    if {$::eco_mode eq "func"} {
        unset_case_analysis [get_ports scan_en]
        repair_design
        set_case_analysis 0 [get_ports scan_en]
    } else {
        repair_design
    }
}
if {"slew" in $repairs} {
    repair_slew
}
if {"setup" in $repairs} {
    repair_timing -setup -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
}
# The parasitics here are extracted from the routed wires, so the margin is only a few picoseconds.
set eco_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 3}]
if {"shift_hold" in $repairs} {
    repair_timing -hold -hold_margin $eco_margin
    # A hold buffer can land on a long wire, as on the shared read address of the partition's two macros, so
    # slew is repaired once more behind the hold repair.
    if {"slew" in $repairs} {
        repair_slew
    }
}
# PORT TREES
# A level that lists ports in eco_slew_ports repairs slew on their buffer trees alone, every other net being left
# untouched: in the compact top the routed scan_en tree reached 418 ps at a bank's flops against the cells' 320 ps,
# while a slew repair of the whole top had cost 45 ps of setup. In func the port's case is lifted meanwhile, as above.
if {[info exists eco_slew_ports]} {
    set tree_nets {}
    set pending {}
    foreach port $eco_slew_ports {
        lappend pending [[[ord::get_db_block] findBTerm $port] getNet]
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $tree_nets [$net getName]]} {
            continue
        }
        dict set tree_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    set untouched {}
    foreach net [get_nets *] {
        if {![dict exists $tree_nets [get_full_name $net]]} {
            lappend untouched $net
        }
    }
    set_dont_touch $untouched
    set held [get_ports $eco_slew_ports]
    if {$eco_mode eq "func"} {
        unset_case_analysis $held
    }
    repair_design
    if {$eco_mode eq "func"} {
        set_case_analysis 0 $held
    }
    unset_dont_touch $untouched
    puts "eco: slew repaired on [dict size $tree_nets] nets of the trees of $eco_slew_ports"
}

set kept {}
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend kept $inst
        }
    } else {
        lappend changed $inst
    }
}
foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new or resized cell has changed its pins, so its old wires go and the router redoes it.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "eco: [llength $changed] new or resized cells, $rerouted nets to reroute"
global_route -end_incremental

# ROUTE
# The router reroutes only what the repair touched.
set drc_report $report_dir/$eco_output.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all {violation type:} [read [open $drc_report]]]
}
puts "eco: $violations violations left"
save_stage $eco_output

extract_wire_parasitics $build_dir/$eco_output.spef
puts [format "eco: %s-mode worst setup %.1f ps, worst hold %.1f ps after repair" $eco_mode \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
stage_time eco $start
