source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
set start [clock seconds]

# The functional ECO runs in two sessions. The first patches the frozen level's final database with the new cones,
# repairs in the func mode and routes. It writes this folder's 5_2_route.odb. The second repairs hold in the shift
# mode, as the frozen level's own ECO stage did, and writes 5_3_eco.odb, which the flow's final stage and view
# script then finish as they finish the frozen level.
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "patch"}]

# Cells of the frozen layout stay where they are. They are locked while the repairs insert buffers and while the
# new cells are legalised, so that only new cells move, and a locked cell is not resized either.
proc lock_placed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    return $locked
}

proc drc_count {report} {
    if {![file exists $report]} {
        error "eco: the router wrote no violation report $report"
    }
    set listing [open $report]
    set count [regexp -all {violation type:} [read $listing]]
    close $listing
    return $count
}

# Every net on a new cell, and every net that gained or lost a pin, loses its wires and is routed again.
proc legalise_and_route {locked before touched stage} {
    global block report_dir min_routing_layer max_routing_layer
    detailed_placement
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    set new_cells 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        incr new_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: $new_cells cells added in this session, $rerouted routed nets to route again"
    global_route -end_incremental

    set drc_report $report_dir/$stage.drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    for {set call 2} {$call <= 4 && [drc_count $drc_report] > 0} {incr call} {
        puts "eco: [drc_count $drc_report] violations after call [expr {$call - 1}], calling again"
        detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
            -top_routing_layer $max_routing_layer -verbose 1
    }
    puts "eco: [drc_count $drc_report] violations left"
}

# Repair may buffer only the nets that the ECO made or rewired and the nets at its end points' data pins. Every
# other net is marked dont_touch, so that paths of the frozen layout near the flow's margins are left as they are.
proc restrict_repair {free_nets endpoints} {
    set_dont_touch [get_nets *]
    set freed 0
    foreach name $free_nets {
        set net [get_nets -quiet $name]
        if {$net ne ""} {
            unset_dont_touch $net
            incr freed
        }
    }
    foreach pin_name $endpoints {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            error "eco: no end point pin $pin_name"
        }
        unset_dont_touch [get_nets -of_objects $pin]
        incr freed
    }
    puts "eco: repair may change $freed nets"
}

proc release_repair {} {
    unset_dont_touch [get_nets *]
}

proc record_cells {before file} {
    set report [open $file w]
    set now [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set now [$inst getName] [[$inst getMaster] getName]
        if {![dict exists $before [$inst getName]]} {
            puts $report "added [$inst getName] [[$inst getMaster] getName]"
        }
    }
    dict for {name master} $before {
        if {![dict exists $now $name]} {
            puts $report "removed $name $master"
        }
    }
    close $report
}

# SHIFT SESSION
if {$phase eq "shift"} {
    load_stage 5_2_route
    set ::clock_tree_built 1
    read_sdc $repo_dir/constraints/$level.shift.sdc
    set ::constraint_mode shift
    source $repo_dir/constraints/$level.flow.tcl
    set_wire_parasitics
    set_dont_use $dont_use_cells
    set block [ord::get_db_block]
    extract_wire_parasitics $build_dir/5_3_eco.before.spef
    puts [format "eco: shift-mode worst setup %.1f ps, worst hold %.1f ps before repair" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set locked [lock_placed]
    # The ECO's own nets are repaired for slew here as well, now on their routed wires, at both levels.
    set endpoints [split [string trim [read [open $build_dir/eco_endpoints.txt]]] "\n"]
    set eco_net_names [split [string trim [read [open $build_dir/eco_nets.txt]]] "\n"]
    restrict_repair $eco_net_names $endpoints
    global_route -start_incremental
    repair_design
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_design
    release_repair
    legalise_and_route $locked $before [dict create] 5_3_eco
    record_cells $before $report_dir/eco_function.shift_cells.txt
    save_stage 5_3_eco
    extract_wire_parasitics $build_dir/5_3_eco.spef
    puts [format "eco: shift-mode worst setup %.1f ps, worst hold %.1f ps after repair" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    stage_time eco_function_shift $start
    exit 0
}

# FROZEN DATABASE
set frozen_dir [file normalize $::env(FROZEN_DIR)]
read_db $frozen_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The routed nets are timed on their extracted wires. Nets that the patch adds or changes keep no parasitics here,
# so the repair below sees them short, and the routed database is timed again at the end.
extract_wire_parasitics $build_dir/eco_function.before.spef
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps before the patch" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

proc sweepable {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] eq "CORE" &&
                  ![regexp {^(SDF|DFF|DLL|ICG|TAP|FILL|DECAP)} [$master getName]]}]
}

proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

remove_fillers
set dead_before [dict create]
foreach inst [$block getInsts] {
    if {[sweepable $inst] && [drives_nothing $inst]} {
        dict set dead_before [$inst getName] 1
    }
}
puts "eco: [dict size $dead_before] cells drove nothing in the frozen layout and are left as they are"
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set locked [lock_placed]

# NETLIST PATCH
# The edits come from the comparison of the two synthesized netlists (scripts/eco_cones.py). Registers keep the
# patched netlist's names. Nets inside a copied cone get the prefix of the copied cells.
set eco_cells {}
set eco_endpoints {}
set eco_nets [dict create]
set touched_nets [dict create]

# Every net that gains or loses a pin loses its wires before routing.
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] 1
    }
}

proc eco_net {reference} {
    global block eco_nets
    lassign $reference kind name pin
    switch $kind {
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            # A port with a buffer of its own is read behind it, so that the port keeps its single load.
            set net [$bterm getNet]
            set sinks [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
            if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
                foreach term [[[lindex $sinks 0] getInst] getITerms] {
                    if {[$term isOutputSignal]} {
                        return [$term getNet]
                    }
                }
            }
            return $net
        }
        register - block {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name for a cone leaf"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        cone {
            if {![dict exists $eco_nets $name]} {
                set net [odb::dbNet_create $block "eco_net_[string trim $name _]"]
                if {$net eq "NULL"} {
                    error "eco: cannot create the net for $name"
                }
                dict set eco_nets $name $net
            }
            return [dict get $eco_nets $name]
        }
        default {
            error "eco: unknown net reference $reference"
        }
    }
}

proc eco_connect {inst pins} {
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "clock"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        set net [eco_net $reference]
        $iterm connect $net
        touch $net
    }
}

# New registers are placed as scan flops, as the scan step swaps every flop. Their scan enable is taken from the
# register whose clock they take, further below.
proc eco_register {name master pins} {
    global block eco_cells
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        error "eco: register $name is a $master, which has no scan twin here"
    }
    set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$flavour] $name]
    eco_connect $inst $pins
    lappend eco_cells $inst
    lappend ::eco_endpoints "[$inst getName]/D"
}

proc eco_cell {name master pins} {
    global block eco_cells
    set inst [odb::dbInst_create $block [find_master $master] $name]
    eco_connect $inst $pins
    lappend eco_cells $inst
}

proc eco_rewire {name pin reference} {
    global block
    set iterm [[$block findInst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [eco_net $reference]
    $iterm connect $net
    touch $net
    lappend ::eco_endpoints "[[$block findInst $name] getName]/$pin"
}

# A register behind a clock gate whose enable changed keeps its gate, and every gate that drives it (the tree may
# have copied the gate) takes the new enable. Such a gate must drive only registers that take the same enable.
set gate_enables [dict create]
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [[lindex [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0] getNet]
            } else {
                lappend registers $inst
            }
        }
    }
    return $registers
}

proc eco_clock_enable {name reference netlist_gate} {
    global block gate_enables
    set gate [gate_of [[$block findInst $name] findITerm CLK]]
    if {$gate eq ""} {
        error "eco: register $name has no clock gate in the layout"
    }
    set enable [eco_net $reference]
    set gate_name [$gate getName]
    if {[dict exists $gate_enables $gate_name] && [dict get $gate_enables $gate_name] ne $enable} {
        error "eco: clock gate $gate_name would take two enables"
    }
    dict set gate_enables $gate_name $enable
    dict lappend gate_enables "registers $gate_name" $name
}

# An ungated new register takes the clock of the nearest register whose clock is ungated in both netlists and in
# the layout.
set clock_requests {}
proc eco_clock {name root siblings} {
    lappend ::clock_requests [list $name $root $siblings]
}

source $build_dir/eco_cones.tcl

# CLOCK GATE ENABLES
# A gate whose registers all take the new enable takes it itself. A gate that also drives registers with the old
# enable (synthesis shared it between them) keeps those, and the patched registers move to a copy of the gate,
# placed at the old one and fed from the same clock net.
set split_gates 0
set reclocked {}
dict for {gate_name enable} $gate_enables {
    if {[string match "registers *" $gate_name]} {
        continue
    }
    set gate [$block findInst $gate_name]
    set patched [dict get $gate_enables "registers $gate_name"]
    set moving {}
    set staying 0
    # A scan lockup latch takes the clock of the flop ahead of it in its chain. It matters only in shift, where
    # the gate's test enable passes every edge, so it stays on the old gate.
    foreach register [gated_registers $gate] {
        if {[string match DLL* [[$register getMaster] getName]]} {
            continue
        }
        if {[string map {\\ ""} [$register getName]] in $patched} {
            lappend moving $register
        } else {
            incr staying
        }
    }
    if {$staying == 0} {
        set iterm [$gate findITerm ENA]
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $enable
        touch $enable
        puts "eco: clock gate $gate_name takes the new enable ([llength $patched] registers)"
        continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "eco_clock_gate_$split_gates"]
    set gated_net [odb::dbNet_create $block "eco_clock_gate_${split_gates}_gclk"]
    $gated_net setSigType CLOCK
    incr split_gates
    [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
    [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
    [$copy findITerm ENA] connect $enable
    [$copy findITerm GCLK] connect $gated_net
    touch [[$gate findITerm CLK] getNet]
    touch $enable
    foreach register $moving {
        lappend ::reclocked [list [$register getName] [$copy getName]]
        set clock_pin [$register findITerm CLK]
        touch [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $gated_net
    }
    touch $gated_net
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    lappend eco_cells $copy
    puts "eco: clock gate $gate_name keeps $staying registers, [llength $moving] move to its copy [$copy getName]"
}

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean place of the placed cells on its nets, in rounds, so that cells deep in a cone
# follow the ones nearer the leaves. Legalisation then moves only the new and resized cells.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach term [$net getITerms] {
            set other [$term getInst]
            if {$other ne $inst && [$other getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
                lappend points [$other getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend points [list [$box xMin] [$box yMin]]
            }
        }
    }
    return $points
}
# A new register starts at the register whose clock it takes, which shares its place in the hierarchy.
foreach request $clock_requests {
    lassign $request name root siblings
    foreach sibling $siblings {
        set other [$block findInst $sibling]
        if {$other ne "NULL" && [gate_of [$other findITerm CLK]] eq ""} {
            set inst [$block findInst $name]
            $inst setLocation {*}[$other getLocation]
            $inst setPlacementStatus PLACED
            break
        }
    }
}
set unplaced [lmap inst $eco_cells {expr {[$inst getPlacementStatus] eq "PLACED" ? [continue] : $inst}}]
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
    set still {}
    foreach inst $unplaced {
        set points [placed_neighbours $inst]
        if {[llength $points] == 0} {
            lappend still $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $still
}
if {[llength $unplaced] > 0} {
    error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# CLOCKS OF NEW REGISTERS
foreach request $clock_requests {
    lassign $request name root siblings
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach sibling $siblings {
        set other [$block findInst $sibling]
        if {$other eq "NULL" || [gate_of [$other findITerm CLK]] ne ""} {
            continue
        }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no register in the layout shares the clock $root of $name"
    }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    touch [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    touch [[$best findITerm SE] getNet]
    puts [format "eco: %s takes the clock of %s, %.1f um away" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# SCAN
# New registers join the chain of the nearest register of their clock domain, right behind it, so that no lockup
# latch is needed and the chain's ends stay where they were.
foreach request $clock_requests {
    set inst [$block findInst [lindex $request 0]]
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]] || [lsearch -exact $eco_cells $other] >= 0} {
            continue
        }
        set output [[$other findITerm QN] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set follower ""
        foreach term [$output getITerms] {
            if {[[$term getMTerm] getName] eq "SI"} {
                set follower [$term getInst]
            }
        }
        if {$follower eq "" || [clock_root [[$other findITerm CLK] getNet]] ne $domain ||
            [clock_root [[$follower findITerm CLK] getNet]] ne $domain} {
            continue
        }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
            set best_follower $follower
        }
    }
    if {$best eq ""} {
        error "eco: no chain link in domain $domain for [$inst getName]"
    }
    set shift_in [$best_follower findITerm SI]
    $shift_in disconnect
    [$inst findITerm SI] connect [[$best findITerm QN] getNet]
    $shift_in connect [[$inst findITerm QN] getNet]
    touch [[$best findITerm QN] getNet]
    touch [[$inst findITerm QN] getNet]
    puts "eco: [$inst getName] joins the $domain chain behind [$best getName]"
}

# DEAD LOGIC
# Cells of the old cones that now drive nothing are removed, down to the registers and ports. Cells that drove
# nothing in the frozen layout already (a few unused leaf buffers of the top's clock tree) are not the ECO's and
# stay.
set removed {}
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![sweepable $inst] || [dict exists $dead_before [$inst getName]] || ![drives_nothing $inst]} {
            continue
        }
        lappend removed [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} &&
                [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset ::touched_nets [$net getName]
                odb::dbNet_destroy $net
            } elseif {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net
            }
        }
        odb::dbInst_destroy $inst
        set found 1
    }
}
puts "eco: [llength $eco_cells] cells added, [llength $removed] cells of old cones removed"
global_connect

# REPAIR
# Repair works only where a path misses, which before the patch was nowhere, so it runs without margins. The
# frozen level met func hold with less than the flow's margin in places, and a margin here would buffer those too.
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps before repair" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
set endpoint_file [open $build_dir/eco_endpoints.txt w]
puts $endpoint_file [join $eco_endpoints "\n"]
close $endpoint_file
set net_file [open $build_dir/eco_nets.txt w]
puts $net_file [join [dict keys $touched_nets] "\n"]
close $net_file
# The new nets have no wires yet, so every net is timed on placement estimates while the patch is repaired.
estimate_parasitics -placement
restrict_repair [dict keys $touched_nets] $eco_endpoints
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
release_repair
legalise_and_route $locked $before $touched_nets 5_2_route
record_cells $before $report_dir/eco_function.cells.txt
set report [open $report_dir/eco_function.cells.txt a]
foreach move $reclocked {
    puts $report "reclocked [lindex $move 0] [lindex $move 1]"
}
close $report
save_stage 5_2_route

extract_wire_parasitics $build_dir/5_2_route.spef
report_stage_timing 5_2_route
stage_time eco_function $start
