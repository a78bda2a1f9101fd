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

# CLOCK TREE
# Options of the place-and-route tool's own, such as its bound on skew, come from the make include.
set tool_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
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
global_connect

# REPAIR
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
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
