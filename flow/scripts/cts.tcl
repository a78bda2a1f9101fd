source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]

load_stage 3_place
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well ahead of their flops. Their clock
# pins are taken off before the tree is built and hung on an early branch of the register tree afterwards.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        lappend macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# LOCAL CLOCK DRIVERS
# At a level that sets cts_leaf_clocks, every register of those clocks takes its clock from a cell placed with it:
# its clock gate, or a leaf buffer for a small cluster of ungated registers. The tree is then built down to these
# drivers, so gated and ungated registers sit at the same depth. The tree builder otherwise treats a gate's clock
# pin as a register and leaves the gate's registers a gate delay behind their ungated neighbours.
proc clock_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    return $registers
}

proc centre_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Registers cut into clusters of at most size registers and span microns: rows of one span, cut along x.
proc register_clusters {iterms size span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {round($span * $dbu)}]
    set rows {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend rows [expr {$y / $step}] [list $x $iterm]
    }
    set clusters {}
    foreach row [lsort -integer [dict keys $rows]] {
        set cluster {}
        set first_x ""
        foreach entry [lsort -integer -index 0 [dict get $rows $row]] {
            lassign $entry x iterm
            if {$first_x ne "" && ($x - $first_x > $step || [llength $cluster] >= $size)} {
                lappend clusters $cluster
                set cluster {}
                set first_x ""
            }
            if {$first_x eq ""} {
                set first_x $x
            }
            lappend cluster $iterm
        }
        lappend clusters $cluster
    }
    return $clusters
}

# Registers at the top's ports: data pins reached from an input through buffers and inverters alone, and
# outputs that reach a port the same way.
proc port_register_names {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set pending [list $net]
        set seen {}
        while {[llength $pending] > 0} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {($input && ![$iterm isInputSignal]) || (!$input && ![$iterm isOutputSignal])} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDFH|DFF|DLL)} $master]} {
                    if {!$input || [[$iterm getMTerm] getName] in {D SI}} {
                        dict set names [$inst getName] 1
                    }
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set next [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
                    if {$next ne "NULL"} {
                        lappend pending $next
                    }
                }
            }
        }
    }
    return $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_clocks [expr {[info exists cts_leaf_clocks] ? $cts_leaf_clocks : {}}]
set port_leaves {}
foreach clock_port $leaf_clocks {
    set clock_net [[$block findBTerm $clock_port] getNet]

    # Port registers get clusters of their own, so that no other register's place in a cluster moves them.
    set port_names [port_register_names]
    set port_registers {}
    set other_registers {}
    foreach iterm [clock_registers $clock_net] {
        if {[dict exists $port_names [[$iterm getInst] getName]]} {
            lappend port_registers $iterm
        } else {
            lappend other_registers $iterm
        }
    }
    set leaf_count 0
    foreach {kind registers} [list port $port_registers other $other_registers] {
        foreach cluster [register_clusters $registers $cts_leaf_size $cts_leaf_span] {
            if {[llength $cluster] == 0} {
                continue
            }
            lassign [centre_of $cluster] x y
            set buffer [insert_buffer -buffer_cell $cts_leaf_buffer \
                -load_pins [lmap iterm $cluster {sta::db_to_sta_pin $iterm}] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name ${clock_port}_${kind}_leaf -net_name ${clock_port}_${kind}_leaf]
            set leaf [$block findInst [get_full_name $buffer]]
            [[$leaf findITerm Y] getNet] setSigType CLOCK
            if {$kind eq "port"} {
                lappend port_leaves $leaf
            }
            incr leaf_count
        }
    }
    puts "cts: $clock_port [llength $other_registers] ungated registers and [llength $port_registers] port registers\
        on $leaf_count leaf buffers"
}
if {[llength $leaf_clocks] > 0} {
    detailed_placement
}

# CLOCK TREE
# Options of the place-and-route tool's own, such as its bound on skew, come from the make include. With local
# drivers the tree is built on the clock ports' nets alone, above the drivers.
set tool_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
set tree_nets {}
if {[llength $leaf_clocks] > 0} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend tree_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
        }
    }
    set tool_options [concat $tool_options [list -clk_nets $tree_nets]]
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$tool_options
stage_time "cts: tree" $start

# Each macro gets a buffer of its own at its pin edge, fed from the net one level above the nearest buffer that
# drives registers. A macro clock pin loads 25 fF, so several on a leaf net would slow that leaf by hundreds of
# picoseconds, and the macro's branch splits from the flops' branch one level above their leaves.
proc leaf_buffers {root_net} {
    set leaves {}
    set pending [list $root_net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set drives_registers 0
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [regexp {^(SDFH|DLL|ICG)} [[[$load getInst] getMaster] getName]]} {
                    set drives_registers 1
                }
            }
            if {$drives_registers} {
                lappend leaves [list [$inst getLocation] $net]
            }
            lappend pending $output
        }
    }
    return $leaves
}

set block [ord::get_db_block]
set macro_buffer_master [[ord::get_db] findMaster $cts_macro_buffer]
set leaf_cache {}
set branches {}
foreach entry $macro_clock_pins {
    lassign $entry iterm root_net
    dict lappend branches [list [$iterm getInst] [$root_net getName]] [list $iterm $root_net]
}
set buffer_count 0
dict for {key pins} $branches {
    lassign $key macro root_name
    set root_net [lindex $pins 0 1]
    if {![dict exists $leaf_cache $root_name]} {
        dict set leaf_cache $root_name [leaf_buffers $root_net]
    }

    # The buffer stands just outside the halo in front of the pin edge, level with the clock pins, and a level's
    # settings may keep it farther from the halo (cts_macro_buffer_gap), off the rails' ends.
    set box [$macro getBBox]
    set pin_box [[lindex $pins 0 0] getBBox]
    set edge_x [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set gap [expr {[info exists cts_macro_buffer_gap] ? $cts_macro_buffer_gap : 1.0}]
    set step [expr {round(($macro_halo + $gap) * [$block getDbUnitsPerMicron])}]
    set x [expr {[$macro getOrient] eq "MY" ? $edge_x + $step : $edge_x - $step}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set parent_net $root_net
    set best -1
    foreach leaf [dict get $leaf_cache $root_name] {
        lassign $leaf location input_net
        lassign $location leaf_x leaf_y
        set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best < 0 || $gap < $best} {
            set best $gap
            set parent_net $input_net
        }
    }
    set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$buffer_count"]
    set branch_net [odb::dbNet_create $block "macro_clock_$buffer_count"]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $branch_net
    foreach pin $pins {
        [lindex $pin 0] connect $branch_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffer_count
    puts "cts: [$macro getName] [llength $pins] clock pins on $cts_macro_buffer from [$parent_net getName]"
}

# ROOT BUFFERS
# The tree builder places a root buffer between its loads. In the compact top it put ring_clk's 70 um from the
# port, so that the port's own driver carried the wire and the partitions' ring_clk came 55 ps late. A level that
# lists clocks in cts_root_at_port moves their root buffers beside their ports, inside the core.
if {[info exists cts_root_at_port]} {
    set core [$block getCoreArea]
    foreach clock [get_clocks $cts_root_at_port] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            set pin_box [$bterm getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
            set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                lassign [$inst getLocation] old_x old_y
                $inst setLocation $x $y
                puts [format "cts: %s root buffer %s moved %.1f um to its port" [get_name $clock] [$inst getName] \
                    [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]]
            }
        }
    }
}

# FAR GATED REGISTERS
# Placement leaves some gates far from part of their registers. Such a part gets a copy of its gate at its centre,
# clocked from the tree net of the nearest other gate, so that it sits at the same depth as its neighbours.
# Moving or copying gates before the tree was tried and made the tree builder's balance worse.
proc local_drivers {root_net} {
    set drivers {}
    set pending [list $root_net]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend drivers $inst
            } elseif {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {[llength [clock_registers $output]] > 0} {
                    lappend drivers $inst
                } else {
                    lappend pending $output
                }
            }
        }
    }
    return $drivers
}

proc nearest_gate_net {drivers x y} {
    set best ""
    set best_distance 0
    foreach driver $drivers {
        if {![string match ICG* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    return [[$best findITerm CLK] getNet]
}

foreach clock_port $leaf_clocks {
    set drivers [local_drivers [[$block findBTerm $clock_port] getNet]]
    set reach [expr {round($cts_gate_reach * $dbu)}]
    set copies 0
    set far_gates 0
    foreach gate $drivers {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set gated_net [[$gate findITerm GCLK] getNet]
        set registers [clock_registers $gated_net]
        lassign [$gate getLocation] gate_x gate_y
        set farthest 0
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
        }
        if {$farthest <= $reach} {
            continue
        }
        # The part nearest the gate stays on it, and the gate moves to that part's centre and the tree net there.
        set parts {}
        foreach cluster [register_clusters $registers [llength $registers] $cts_gate_reach] {
            lassign [centre_of $cluster] x y
            lappend parts [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $x $y $cluster]
        }
        set parts [lsort -integer -index 0 $parts]
        foreach part [lrange $parts 1 end] {
            lassign $part distance x y cluster
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copies"]
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$copies"]
            $copy_net setSigType CLOCK
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm CLK] connect [nearest_gate_net $drivers $x $y]
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        }
        lassign [lindex $parts 0] distance x y
        set clock_input [$gate findITerm CLK]
        set gate_net [nearest_gate_net [lsearch -all -inline -not -exact $drivers $gate] $x $y]
        $clock_input disconnect
        $clock_input connect $gate_net
        $gate setLocation $x $y
        incr far_gates
    }
    puts "cts: $clock_port $far_gates clock gates with registers beyond $cts_gate_reach um, $copies copies"
}
# GATED PORT REGISTERS
# A port register behind a clock gate is clocked with the gate's other registers, and a bank cluster's gates come
# up to 58 ps after the mean arrival (run r22: the scan chains' ends in banks 0 and 1). Each gate's port registers
# get a copy of the gate of their own, placed at their centre and clocked at first from the gate's own tree net,
# and the copy joins the port leaves, which the next step moves to the tree net that brings them nearest the mean.
set port_gate_copies 0
foreach clock_port $leaf_clocks {
    set port_names [port_register_names]
    foreach gate [local_drivers [[$block findBTerm $clock_port] getNet]] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set gated_net [[$gate findITerm GCLK] getNet]
        set ports {}
        foreach iterm [clock_registers $gated_net] {
            if {[dict exists $port_names [[$iterm getInst] getName]]} {
                lappend ports $iterm
            }
        }
        if {[llength $ports] == 0} {
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_port"]
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_port"]
        $copy_net setSigType CLOCK
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $ports {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [centre_of $ports] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend port_leaves $copy
        incr port_gate_copies
    }
    puts "cts: $clock_port $port_gate_copies clock gates copied for their port registers"
}
global_connect

# PORT LEAVES
# Sign-off holds every port register within 5% of the period of the mean arrival at the registers. A port leaf
# that comes more than cts_port_register_limit from the mean moves to the tree net within cts_port_leaf_reach
# whose loads are clocked nearest the time it needs, and goes back if that leaves it farther from the mean.
# Bypassing the late leaves instead put up to 18 registers on one net of the tree, at 205 ps of slew.
set ::clock_tree_built 1
read_constraints
proc late_arrival {iterm} {
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    return [expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : ""}]
}

proc mean_register_arrival {clock_port} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set arrival [late_arrival $iterm]
        if {$arrival ne "" && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend arrivals $arrival
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# A port leaf is a leaf buffer or a gate's copy: its clock input and output by its kind.
proc leaf_input {leaf} {
    return [expr {[string match ICG* [[$leaf getMaster] getName]] ? [$leaf findITerm CLK] : [$leaf findITerm A]}]
}
proc leaf_offset {leaf mean} {
    set output [expr {[string match ICG* [[$leaf getMaster] getName]] ? [$leaf findITerm GCLK] : [$leaf findITerm Y]}]
    set arrivals [lmap iterm [clock_registers [$output getNet]] {late_arrival $iterm}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $mean}]
}

# Nets of the tree above the local drivers, with the earliest arrival at their loads.
proc tree_nets {root_net} {
    set nets {}
    set pending [list $root_net]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set arrival ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {[llength [clock_registers $output]] == 0} {
                lappend pending $output
            }
            set pin_arrival [late_arrival $iterm]
            if {$pin_arrival ne "" && ($arrival eq "" || $pin_arrival < $arrival)} {
                set arrival $pin_arrival
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && $arrival ne ""} {
                lappend nets [list $net [$iterm getInst] $arrival]
            }
        }
    }
    return $nets
}

# LATE AND EARLY GROUPS
# A leaf net of the tree that feeds many clock gates spread over 20 um brings its far gates up to 30 ps after its
# near ones, and a gate's copy that serves one register comes early. A local driver whose registers come more than
# cts_group_limit from the mean moves, as the port leaves do, to the tree net within cts_port_leaf_reach whose
# clock loads are clocked nearest the time it needs, and goes back if that leaves it farther from the mean.
proc driver_input {driver} {
    return [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : [$driver findITerm A]}]
}
proc driver_offset {driver mean} {
    set output [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm GCLK] : [$driver findITerm Y]}]
    set arrivals {}
    foreach iterm [clock_registers [$output getNet]] {
        set arrival [late_arrival $iterm]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        return 0
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $mean}]
}
# Nets of the tree above the registers, with the mean arrival at their clock loads (buffers and gates).
proc clock_load_nets {root_net} {
    set nets {}
    set pending [list $root_net]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set arrivals {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {[llength [clock_registers $output]] == 0} {
                    lappend pending $output
                }
            } elseif {![string match ICG* $master]} {
                continue
            }
            set arrival [late_arrival $iterm]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend nets [list $net [$iterm getInst] [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]]
            }
        }
    }
    return $nets
}
# LATE BRANCHES
# Drivers that the tree builder or the far gates' moves hung a level deeper than their neighbours stay late after
# the groups' moves, when every tree net within reach is as late: in run r23 the bank gates at the north-west edge
# came up to 64 ps after the mean, on a leaf buffer up to 60 um from them. A level that sets cts_branch_span gives
# the drivers still beyond cts_group_limit a buffer of their own for each cluster of that span, placed at the
# cluster's centre, and hangs it on whichever of the cts_branch_candidates nearest earlier tree nets brings the
# cluster nearest the mean. A cluster that no candidate brings nearer goes back to its old nets. The port leaves
# still beyond cts_port_register_limit after their own moves get branches in the same way.
proc cluster_offset {drivers mean} {
    set worst 0
    foreach driver $drivers {
        set offset [driver_offset $driver $mean]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

# MACRO BRANCHES
# A level that sets cts_macro_lead gives each bank's macro clock buffers a driver of their own at their centre, so
# that the ways of a bank, which share their write data, are clocked together: a spread between them costs hold
# buffers on one way and setup on another. The bank's driver hangs on the tree net within cts_macro_reach that
# brings the bank's latest macro clock pin nearest cts_macro_lead ahead of the mean register arrival. In the
# compact top the nearest leaf's parent clocked the eastern banks' macros up to 160 ps after the mean, and their
# read data missed the centre by 25 ps.
if {[info exists cts_macro_lead]} {
    set clock_port $cts_macro_clock
    set banks {}
    for {set index 0} {$index < $buffer_count} {incr index} {
        set buffer [$block findInst "macro_clock_buffer_$index"]
        set macro_name ""
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set macro_name [[$iterm getInst] getName]
            }
        }
        if {![regexp $table_bank_pattern $macro_name -> bank]} {
            error "cts: macro clock buffer [$buffer getName] drives no table way"
        }
        dict lappend banks $bank $buffer
    }

    # One driver for each bank, on the net of its first way's buffer for a start.
    set bank_drivers {}
    dict for {bank buffers} $banks {
        set driver [odb::dbInst_create $block $macro_buffer_master "macro_bank_clock_buffer_$bank"]
        set bank_net [odb::dbNet_create $block "macro_bank_clock_$bank"]
        $bank_net setSigType CLOCK
        [$driver findITerm A] connect [[[lindex $buffers 0] findITerm A] getNet]
        [$driver findITerm Y] connect $bank_net
        set sum_x 0
        set sum_y 0
        foreach buffer $buffers {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $bank_net
            lassign [$buffer getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $driver setLocation [expr {$sum_x / [llength $buffers]}] [expr {$sum_y / [llength $buffers]}]
        $driver setPlacementStatus PLACED
        dict set bank_drivers $bank $driver
    }

    proc bank_arrival {buffers} {
        set arrivals {}
        foreach buffer $buffers {
            foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend arrivals [late_arrival $iterm]
                }
            }
        }
        return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }

    estimate_parasitics -placement
    set mean [mean_register_arrival $clock_port]
    set target [expr {$mean - $cts_macro_lead}]
    set nets [clock_load_nets [[$block findBTerm $clock_port] getNet]]
    set reach [expr {$cts_macro_reach * $dbu}]
    set moved {}
    dict for {bank driver} $bank_drivers {
        set offset [expr {[lindex [bank_arrival [dict get $banks $bank]] 1] - $target}]
        if {abs($offset) <= $cts_macro_tolerance} {
            continue
        }
        set input [$driver findITerm A]
        set wanted [expr {[late_arrival $input] - $offset}]
        lassign [$driver getLocation] x y
        set best ""
        foreach entry $nets {
            lassign $entry net net_driver arrival
            lassign [$net_driver getLocation] driver_x driver_y
            if {abs($driver_x - $x) + abs($driver_y - $y) > $reach || $net eq [$input getNet]} {
                continue
            }
            if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
                set best [list $net $arrival]
            }
        }
        if {$best eq "" || abs([lindex $best 1] - $wanted) >= abs($offset)} {
            continue
        }
        lappend moved [list $bank [$input getNet] $offset]
        $input disconnect
        $input connect [lindex $best 0]
    }
    estimate_parasitics -placement
    set kept 0
    foreach entry $moved {
        lassign $entry bank old_net old_offset
        if {abs([lindex [bank_arrival [dict get $banks $bank]] 1] - $target) > abs($old_offset)} {
            set input [[dict get $bank_drivers $bank] findITerm A]
            $input disconnect
            $input connect $old_net
        } else {
            incr kept
        }
    }
    estimate_parasitics -placement
    set low ""
    set high ""
    set spread 0
    dict for {bank buffers} $banks {
        lassign [bank_arrival $buffers] earliest latest
        set low [expr {$low eq "" ? $earliest : min($low, $earliest)}]
        set high [expr {$high eq "" ? $latest : max($high, $latest)}]
        set spread [expr {max($spread, $latest - $earliest)}]
    }
    puts [format "cts: %s macros: %d banks on drivers of their own, %d moved and %d kept, now %.1f to %.1f ps from\
        the mean of %.1f ps, at most %.1f ps apart in a bank" $clock_port [dict size $banks] [llength $moved] $kept \
        [expr {$low - $mean}] [expr {$high - $mean}] $mean $spread]
}

# PARTITION CLOCK PINS
# A level that sets cts_partition_clock_limits holds the late arrival of some clock pins of its partitions at the
# slow corner at most at the given times. A pin that comes later moves to the tree net within cts_macro_reach whose
# clock loads come nearest the limit less cts_partition_clock_margin, and back if that leaves it later than before.
# The limits are absolute: the partitions' port clocks come straight from their pins, whose placement estimate
# read 31 ps over the routed arrival and would have hidden a late pin behind it.
if {[info exists cts_partition_clock_limits]} {
    estimate_parasitics -placement
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets {*}[clock_load_nets [[$block findBTerm [get_full_name $source]] getNet]]
        }
    }
    set reach [expr {$cts_macro_reach * $dbu}]
    proc partition_pin_arrival {inst pin} {
        return [late_arrival [$inst findITerm $pin]]
    }
    set moved {}
    set late 0
    dict for {inst_name limits} $cts_partition_clock_limits {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "cts: no partition $inst_name"
        }
        dict for {pin limit} $limits {
            set offset [partition_pin_arrival $inst $pin]
            if {$offset <= $limit} {
                continue
            }
            incr late
            set iterm [$inst findITerm $pin]
            set wanted [expr {[late_arrival $iterm] - ($offset - $limit + $cts_partition_clock_margin)}]
            set clock_name [get_name [lindex [get_property [sta::db_to_sta_pin $iterm] clocks] 0]]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set best ""
            foreach entry $nets {
                lassign $entry net net_driver arrival
                lassign [$net_driver getLocation] driver_x driver_y
                if {abs($driver_x - $x) + abs($driver_y - $y) > $reach || $net eq [$iterm getNet]} {
                    continue
                }
                # Only nets of the pin's own clock.
                set driver_clocks [get_property [sta::db_to_sta_pin [lindex [lmap term [$net getITerms] \
                    {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]] clocks]
                if {$clock_name ni [lmap driver_clock $driver_clocks {get_name $driver_clock}]} {
                    continue
                }
                if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
                    set best [list $net $arrival]
                }
            }
            if {$best eq ""} {
                continue
            }
            lappend moved [list $inst $pin [$iterm getNet] $offset]
            $iterm disconnect
            $iterm connect [lindex $best 0]
        }
    }
    estimate_parasitics -placement
    set kept 0
    foreach entry $moved {
        lassign $entry inst pin old_net old_offset
        if {[partition_pin_arrival $inst $pin] > $old_offset} {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $old_net
        } else {
            incr kept
        }
    }
    estimate_parasitics -placement
    dict for {inst_name limits} $cts_partition_clock_limits {
        set inst [$block findInst $inst_name]
        dict for {pin limit} $limits {
            puts [format "cts: %s/%s at %.1f ps, limit %.1f ps" $inst_name $pin [partition_pin_arrival $inst $pin] \
                $limit]
        }
    }
    puts "cts: partition clock pins: $late late, [llength $moved] moved and $kept kept"
}

# LATE AND EARLY GROUPS, MOVED
# The groups move after the macros' branches and the partitions' clock pins, whose long moves load the tree nets
# that the groups hang on. In trial t12 of run r24, with the groups first, two banks' drivers hung on the far end of
# a net brought the input slew of its near leaf buffer to 100 ps, and the branches placed for the north-western
# gates came about 25 ps later at the stage's end than when they were placed.
foreach clock_port $leaf_clocks {
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock_port]
    set root_net [[$block findBTerm $clock_port] getNet]
    set nets [clock_load_nets $root_net]
    set reach [expr {$cts_port_leaf_reach * $dbu}]
    set moved {}
    set outside 0
    foreach driver [local_drivers $root_net] {
        if {$driver in $port_leaves} {
            continue
        }
        set offset [driver_offset $driver $mean]
        if {abs($offset) <= $cts_group_limit} {
            continue
        }
        incr outside
        set input [driver_input $driver]
        set wanted [expr {[late_arrival $input] - $offset}]
        lassign [$driver getLocation] x y
        set best ""
        foreach entry $nets {
            lassign $entry net net_driver arrival
            lassign [$net_driver getLocation] driver_x driver_y
            if {abs($driver_x - $x) + abs($driver_y - $y) > $reach || $net eq [$input getNet]} {
                continue
            }
            if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
                set best [list $net $arrival]
            }
        }
        if {$best eq "" || abs([lindex $best 1] - $wanted) >= abs($offset)} {
            continue
        }
        lappend moved [list $driver [$input getNet] $offset]
        $input disconnect
        $input connect [lindex $best 0]
    }
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock_port]
    set kept 0
    foreach entry $moved {
        lassign $entry driver old_net old_offset
        if {abs([driver_offset $driver $mean]) > abs($old_offset)} {
            set input [driver_input $driver]
            $input disconnect
            $input connect $old_net
        } else {
            incr kept
        }
    }
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock_port]
    set low 0
    set high 0
    foreach driver [local_drivers $root_net] {
        set offset [driver_offset $driver $mean]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
    }
    puts [format "cts: %s groups: %d outside %.0f ps of the mean, %d moved and %d kept, now %.1f to %.1f ps from %.1f ps" \
        $clock_port $outside $cts_group_limit [llength $moved] $kept $low $high $mean]
}
proc late_branches {clock_port candidates limit kind} {
    global cts_branch_span cts_branch_size cts_branch_reach cts_branch_candidates cts_leaf_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set branch_master [[ord::get_db] findMaster $cts_leaf_buffer]
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock_port]
    set root_net [[$block findBTerm $clock_port] getNet]
    set late {}
    foreach driver $candidates {
        set offset [driver_offset $driver $mean]
        if {$offset > $limit} {
            lappend late [list $driver $offset]
        }
    }

    # Clusters grow from the latest driver left.
    set span [expr {$cts_branch_span * $dbu}]
    set taken {}
    set clusters {}
    foreach entry [lsort -real -decreasing -index 1 $late] {
        set seed [lindex $entry 0]
        if {[dict exists $taken $seed]} {
            continue
        }
        lassign [$seed getLocation] seed_x seed_y
        set members {}
        foreach other [lsort -real -decreasing -index 1 $late] {
            set driver [lindex $other 0]
            lassign [$driver getLocation] x y
            if {[dict exists $taken $driver] || abs($x - $seed_x) + abs($y - $seed_y) > $span ||
                    [llength $members] >= $cts_branch_size} {
                continue
            }
            lappend members $driver
            dict set taken $driver 1
        }
        lappend clusters $members
    }

    set nets [clock_load_nets $root_net]
    set reach [expr {$cts_branch_reach * $dbu}]
    set kept 0
    foreach members $clusters {
        set before [cluster_offset $members $mean]
        set old_nets [lmap driver $members {[driver_input $driver] getNet}]
        set latest_input [tcl::mathfunc::max {*}[lmap driver $members {late_arrival [driver_input $driver]}]]
        set sum_x 0
        set sum_y 0
        foreach driver $members {
            lassign [$driver getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set index 0
        while {[$block findInst ${clock_port}_${kind}_branch_$index] ne "NULL"} {
            incr index
        }
        # A cell and a net of one name break the netlist's readers.
        set buffer [odb::dbInst_create $block $branch_master ${clock_port}_${kind}_branch_$index]
        set branch_net [odb::dbNet_create $block ${clock_port}_${kind}_branch_net_$index]
        $branch_net setSigType CLOCK
        [$buffer findITerm Y] connect $branch_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach driver $members {
            set input [driver_input $driver]
            $input disconnect
            $input connect $branch_net
        }

        # Candidates: tree nets within reach whose loads come earlier than the cluster's latest input.
        set choices {}
        foreach entry $nets {
            lassign $entry net net_driver arrival
            lassign [$net_driver getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance > $reach || $arrival >= $latest_input || [string match macro_* [$net getName]] ||
                    $net in $old_nets} {
                continue
            }
            lappend choices [list $net $distance]
        }
        set best ""
        foreach choice [lrange [lsort -integer -index 1 $choices] 0 [expr {$cts_branch_candidates - 1}]] {
            set input [$buffer findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [lindex $choice 0]
            estimate_parasitics -placement
            set offset [cluster_offset $members $mean]
            if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
                set best [list [lindex $choice 0] $offset]
            }
        }
        if {$best ne "" && abs([lindex $best 1]) < abs($before)} {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [lindex $best 0]
            incr kept
            continue
        }
        foreach driver $members old_net $old_nets {
            set input [driver_input $driver]
            $input disconnect
            $input connect $old_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch_net
    }
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock_port]
    set low 0
    set high 0
    foreach driver $candidates {
        set offset [driver_offset $driver $mean]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
    }
    puts [format "cts: %s %s branches: %d late drivers in %d clusters, %d kept, now %.1f to %.1f ps from %.1f ps" \
        $clock_port $kind [llength $late] [llength $clusters] $kept $low $high $mean]
}
if {[info exists cts_branch_span]} {
    foreach clock_port $leaf_clocks {
        set drivers {}
        foreach driver [local_drivers [[$block findBTerm $clock_port] getNet]] {
            if {$driver ni $port_leaves} {
                lappend drivers $driver
            }
        }
        late_branches $clock_port $drivers $cts_group_limit group
    }
}

# PORT LEAVES, MOVED
# The port leaves move last, since the groups' and the banks' moves above load the tree nets that they hang on. A
# net's arrival is read at its buffers, and a leaf that joins it from afar comes later than that: moved once, to the
# net read 7 ps from the time they needed, the gates' copies of the scan chains' ends still came 28 to 36 ps after
# the mean. So a leaf still beyond the limit moves again, for up to cts_port_leaf_rounds rounds.
set port_leaf_rounds [expr {[info exists cts_port_leaf_rounds] ? $cts_port_leaf_rounds : 1}]
foreach clock_port $leaf_clocks {
    set total_moved 0
    set total_kept 0
    for {set round 1} {$round <= $port_leaf_rounds} {incr round} {
        estimate_parasitics -placement
        set mean [mean_register_arrival $clock_port]
        set nets [tree_nets [[$block findBTerm $clock_port] getNet]]
        set reach [expr {$cts_port_leaf_reach * $dbu}]
        set moved {}
        foreach leaf $port_leaves {
            set offset [leaf_offset $leaf $mean]
            if {abs($offset) <= $cts_port_register_limit} {
                continue
            }
            set input [leaf_input $leaf]
            set wanted [expr {[late_arrival $input] - $offset}]
            lassign [$leaf getLocation] x y
            set best ""
            foreach entry $nets {
                lassign $entry net driver arrival
                lassign [$driver getLocation] driver_x driver_y
                # The macros' branches (macro_clock_*, macro_bank_clock_*) are set for the macros, not for leaves.
                if {abs($driver_x - $x) + abs($driver_y - $y) > $reach || $net eq [$input getNet] ||
                        [string match macro_* [$net getName]]} {
                    continue
                }
                if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
                    set best [list $net $arrival]
                }
            }
            if {$best eq "" || abs([lindex $best 1] - $wanted) >= abs($offset)} {
                continue
            }
            lappend moved [list $leaf [$input getNet] $offset]
            $input disconnect
            $input connect [lindex $best 0]
        }
        if {[llength $moved] == 0} {
            break
        }
        estimate_parasitics -placement
        set mean [mean_register_arrival $clock_port]
        set kept 0
        foreach entry $moved {
            lassign $entry leaf old_net old_offset
            if {abs([leaf_offset $leaf $mean]) > abs($old_offset)} {
                set input [leaf_input $leaf]
                $input disconnect
                $input connect $old_net
            } else {
                incr kept
            }
        }
        incr total_moved [llength $moved]
        incr total_kept $kept
    }
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock_port]
    set worst 0
    foreach leaf $port_leaves {
        set worst [expr {max($worst, abs([leaf_offset $leaf $mean]))}]
    }
    puts [format "cts: %s port leaves: %d of %d moves kept, worst %.1f ps from the mean arrival of %.1f ps" \
        $clock_port $total_kept $total_moved $worst $mean]
}

# PORT BRANCHES
if {[info exists cts_branch_span]} {
    foreach clock_port $leaf_clocks {
        late_branches $clock_port $port_leaves $cts_port_register_limit port
    }
}
if {[llength $leaf_clocks] > 0} {
    detailed_placement
}

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
stage_time "cts: repair" $start

# REPORTS
estimate_parasitics -placement
set clock_report $report_dir/4_cts.clock.rpt
report_clock_skew -setup -corner ss > $clock_report
report_clock_skew -hold -corner ff >> $clock_report
report_clock_latency -corner ss > $clock_report.latency
puts [exec cat $clock_report]

# Insertion and skew of each clock at the slow corner, against the targets.
set clock_name ""
set listing [open $clock_report.latency]
while {[gets $listing line] >= 0} {
    if {[regexp {^Clock (\S+)} $line -> clock_name]} {
        set counted 0
    } elseif {!$counted && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
        set target none
        if {[dict exists $cts_insertion_target $clock_name]} {
            set target [dict get $cts_insertion_target $clock_name]
        }
        set verdict [expr {$target ne "none" && $late > $target ? "over" : "within"}]
        puts [format "cts: %s insertion %.0f to %.0f ps, %s its target of %s ps" $clock_name $early $late $verdict $target]
    } elseif {!$counted && [regexp {^\s*([-0-9.]+) skew$} $line -> skew]} {
        set verdict [expr {$skew > $cts_max_skew ? "over" : "within"}]
        puts [format "cts: %s skew %.0f ps, %s the target of %s ps" $clock_name $skew $verdict $cts_max_skew]
        set counted 1
    }
}
close $listing
report_stage_timing 4_cts
save_stage 4_cts
stage_time cts $start
