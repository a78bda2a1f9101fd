source [file join [file dirname [info script]] common.tcl]
source $script_dir/scan.tcl
set start [clock seconds]

load_stage 2_floorplan
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
stage_time "place: global placement" $start

# SCAN CHAINS
scan_stitch_chains $scan_chain_count $scan_chain_limit $scan_band_height $lockup_master $sync_first_stage_pattern \
    $scan_port_clock [expr {[info exists scan_chain_port_ends] && $scan_chain_port_ends}]

# PORT BUFFERS
# Every port that switches gets a buffer of its own where the level's settings ask for it: port_buffers 1 buffers
# every port; "logic" buffers the ports whose nets reach the level's own cells, and leaves the ports that go only
# into hardened partitions, whose pins meet the partitions' own port buffers. scan_en is held by case analysis in
# func, which would leave it out of the port buffers and out of slew repair, so its case is lifted while the
# buffers and the repair are made.
unset_case_analysis [get_ports scan_en]
if {[info exists port_buffers] && $port_buffers ne "0"} {
    if {$port_buffers ne "logic"} {
        buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
    }
    # buffer_ports leaves out an input that only feeds clock gates' enables (ring_in_valid in the partition), and
    # in "logic" mode no port is left to it: those ports get their buffer here, right after the port's driver.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ni {INPUT OUTPUT} || [$net getSigType] in {POWER GROUND CLOCK}
            || [$bterm getName] in $clock_ports} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            continue
        }
        if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $port_buffer_cell} {
            continue
        }
        if {$port_buffers eq "logic" && [info exists block_master]} {
            set only_partitions 1
            foreach iterm $iterms {
                if {[[[$iterm getInst] getMaster] getName] ne $block_master} {
                    set only_partitions 0
                }
            }
            if {$only_partitions} {
                continue
            }
        }
        set box [$bterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        # An input's buffer drives all that the port drove; an output's drives the port alone, since the net's
        # driver may feed the level's own logic too (a chain's last flop feeds its scan_out and a decision output).
        if {[$bterm getIoType] eq "INPUT"} {
            set sta_net [get_nets -quiet [$net getName]]
            if {[llength $sta_net] != 1} {
                error "place: no single net [$net getName] for the buffer of port [$bterm getName]"
            }
            set target [list -net $sta_net]
        } else {
            set target [list -load_pins [get_ports [$bterm getName]]]
        }
        insert_buffer -buffer_cell $port_buffer_cell {*}$target -location $location \
            -buffer_name port_buffer_[regsub -all {[][]} [$bterm getName] _]
        puts "place: buffer put at port [$bterm getName]"
    }
    # The buffers stay as placed, at the pins and at this size. Left free, repair had turned the partition's ring
    # outputs into delay cells (263 ps of slew into 11.5 fF in the timing view) and removed the buffer behind
    # ring_in_valid, whose pin then carried 13 fF of wire and loads 66 um into the partition.
    set kept_buffers 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $port_buffer_cell} {
                $inst setDoNotTouch 1
                incr kept_buffers
            }
        }
    }
    puts "place: $kept_buffers port buffers kept"
}

# REPAIR
# The fanout bound gives scan_en and the synchronised resets a buffer tree.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
stage_time "place: repair_design" $start

# TIMING REPAIR
# At the top, the long wires (partition scan ports, table read data, merge) are buffered for timing here, on
# legal places, so that the clock tree stage starts near closure.
if {[info exists place_timing_repair] && $place_timing_repair} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup
    stage_time "place: repair_timing" $start
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage_timing 3_place
save_stage 3_place
write_def $build_dir/3_place.def
stage_time place $start
