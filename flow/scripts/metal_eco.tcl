source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
set phase $::env(METAL_PHASE)
set change_list [file normalize $::env(METAL_LIST)]

proc read_change_list {path} {
    set listing [open $path]
    set lines {}
    set number 0
    while {[gets $listing line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [split [regsub -all {\s+} $line " "] " "]
        switch -- [lindex $words 0] {
            spare {
                if {[llength $words] != 7} {
                    error "metal_eco: line $number of $path: $line"
                }
            }
            cut - connect {
                if {[llength $words] != 4} {
                    error "metal_eco: line $number of $path: $line"
                }
            }
            default {
                error "metal_eco: unparsed line $number of $path: $line"
            }
        }
        lappend lines $words
    }
    close $listing
    return $lines
}

# The worst setup slack at SS through each new net and at each endpoint that the change reaches, with wires
# estimated from the placement.
proc eco_slack_report {file label} {
    estimate_parasitics -placement
    set out [open $file a]
    puts $out "# $label: setup slack at SS (ps), wires estimated from the placement"
    set worst 1e9
    foreach net [lsort -unique [lmap object [get_nets -quiet metal_*] {get_full_name $object}]] {
        set paths [find_timing_paths -through [get_nets $net] -path_delay max -corner ss]
        if {[llength $paths] == 0} {
            puts $out [format "through %-28s unconstrained" $net]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        puts $out [format "through %-28s %8.1f  to %s" $net $slack [get_full_name [get_property $path endpoint]]]
    }
    close $out
    if {$worst < 1e9} {
        report_checks -through [get_nets metal_*] -path_delay max -corner ss -fields {slew cap fanout} \
            -format full_clock_expanded >> $file
    }
    return $worst
}

# APPLY
# The start is release 1.3's final database, fill included. Every cell keeps its master and place: only spare
# cells' inputs come off their ties and spare outputs and start pins go onto the list's nets.
if {$phase eq "apply"} {
    read_db [file normalize $::env(METAL_START_DB)]
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_constraints
    set_wire_parasitics
    set report $report_dir/metal_eco_timing.txt
    file delete $report
    set changes [read_change_list $change_list]

    set changed [dict create]
    set used {}
    foreach words $changes {
        lassign $words action name pin net
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "metal_eco: no instance $name"
        }
        if {$action eq "spare"} {
            if {![string match spare_* $name]} {
                error "metal_eco: $name is not a spare"
            }
            set master [[$inst getMaster] getName]
            if {$master ne $pin} {
                error "metal_eco: $name is a $master, not a $pin"
            }
            if {[regexp {^(SDF|ICG|DFF|DHL|DLL)} $master]} {
                error "metal_eco: $name is a register or clock gate, which this change may not take"
            }
            lappend used $inst
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal_eco: no pin $name/$pin"
        }
        # Spares and their ties are dont_touch, which also bars their pins from being moved.
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {$action eq "cut"} {
            set current [$iterm getNet]
            if {$current eq "NULL" || [$current getName] ne $net} {
                error "metal_eco: $name/$pin is not on $net"
            }
            if {[$current getSigType] eq "CLOCK"} {
                error "metal_eco: $name/$pin is on clock net $net"
            }
            set net_dont_touch [$current isDoNotTouch]
            $current setDoNotTouch 0
            $iterm disconnect
            $current setDoNotTouch $net_dont_touch
        } else {
            if {[$iterm getNet] ne "NULL"} {
                error "metal_eco: $name/$pin is still on [[$iterm getNet] getName]"
            }
            set target [$block findNet $net]
            if {$target eq "NULL"} {
                if {![string match metal_* $net]} {
                    error "metal_eco: no net $net"
                }
                set target [odb::dbNet_create $block $net]
                $target setSigType SIGNAL
            }
            if {[$target getSigType] eq "CLOCK"} {
                error "metal_eco: $name/$pin would join clock net $net"
            }
            $iterm connect $target
        }
        $inst setDoNotTouch $dont_touch
        dict set changed $net 1
    }

    # A tie net left with no load is removed, and its tie cell's output stays open.
    set removed {}
    set rewired {}
    foreach net [dict keys $changed] {
        set object [$block findNet $net]
        if {$object eq "NULL"} {
            error "metal_eco: net $net vanished"
        }
        set loads 0
        set drivers 0
        foreach iterm [$object getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        # A start net whose loads all moved keeps no wire either, and its driver's output stays open.
        if {$loads == 0 && $drivers <= 1} {
            set drivers [lmap iterm [$object getITerms] {$iterm getInst}]
            set flags [lmap inst $drivers {$inst isDoNotTouch}]
            foreach inst $drivers {
                $inst setDoNotTouch 0
            }
            $object setDoNotTouch 0
            odb::dbNet_destroy $object
            foreach inst $drivers flag $flags {
                $inst setDoNotTouch $flag
            }
            lappend removed $net
            continue
        }
        if {$drivers != 1 || $loads == 0} {
            error "metal_eco: net $net has $drivers drivers and $loads loads"
        }
        set wire [$object getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rewired $net
    }

    # Every input of a spare in use is on a net, and its output drives.
    foreach inst $used {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                error "metal_eco: [$inst getName]/[[$iterm getMTerm] getName] is left floating"
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                error "metal_eco: [$inst getName] drives nothing"
            }
        }
        $inst setDoNotTouch 1
    }
    set nets [open $build_dir/metal_nets.txt w]
    puts $nets [join [lsort $rewired] "\n"]
    close $nets
    set gone [open $build_dir/metal_removed_nets.txt w]
    puts $gone [join [lsort $removed] "\n"]
    close $gone
    puts "metal_eco: [llength $used] spares taken into use, [llength $rewired] nets to route, [llength $removed] emptied nets removed"

    set worst [eco_slack_report $report "worst new paths before routing"]
    puts [format "metal_eco: worst setup slack through the new nets before routing %.1f ps at SS" $worst]
    write_def $build_dir/metal_edited.def
    write_verilog $build_dir/metal_edited.v
    stage_time "metal_eco apply" $start
}

# ROUTING
# A scratch design read from the edited DEF: every net but the changed ones is held, its wiring made into special
# wiring that the router keeps clear of, so that no start wire moves.
if {$phase eq "route"} {
    read_def $build_dir/metal_edited.def
    set block [ord::get_db_block]
    set listing [open $build_dir/metal_nets.txt]
    set wanted [dict create]
    foreach name [split [string trim [read $listing]] "\n"] {
        dict set wanted $name 1
    }
    close $listing
    set held 0
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[dict exists $wanted [$net getName]]} {
            continue
        }
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set via_box [$via getBBox]
                    odb::dbSBox_create $special $via [expr {[$shape xMin] - [$via_box xMin]}] \
                        [expr {[$shape yMin] - [$via_box yMin]}] NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    puts "metal_eco: $held nets held, [dict size $wanted] nets to route"

    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    # METAL_UPPER gives the changed nets' long runs to the layers above M3 (a trial of run r20).
    if {[info exists ::env(METAL_UPPER)] && $::env(METAL_UPPER) ne ""} {
        foreach layer {M2 M3} {
            set_global_routing_layer_adjustment $layer $::env(METAL_UPPER)
        }
    }
    global_route -verbose
    set drc_report $report_dir/metal_route.drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1 -no_timing
    if {![file exists $drc_report]} {
        error "metal_eco: the router wrote no violation report $drc_report"
    }
    set drc [open $drc_report]
    set violations [regexp -all {violation type:} [read $drc]]
    close $drc
    puts "metal_eco: $violations violations left by the routing"
    if {$violations > 0} {
        exit 1
    }
    write_def $build_dir/metal_routed.def
    stage_time "metal_eco route" $start
}

# JOIN
# The edited DEF with the routed nets spliced in (scripts/metal_def.py) becomes the stage's database.
if {$phase eq "join"} {
    read_def $build_dir/metal_joined.def
    set block [ord::get_db_block]
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set spares 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr spares
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_tie_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    set listing [open $build_dir/metal_nets.txt]
    foreach name [split [string trim [read $listing]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "metal_eco: changed net $name has no wiring"
        }
    }
    close $listing
    check_placement -verbose
    save_stage 5_5_metal
    write_def $build_dir/5_5_metal.def

    # The new paths at SS from the extracted wiring.
    set ::clock_tree_built 1
    read_constraints
    extract_wire_parasitics $build_dir/5_5_metal.spef
    set report $report_dir/metal_eco_timing_routed.txt
    file delete $report
    set out [open $report w]
    puts $out "# worst new paths after routing: setup slack at SS (ps), extracted wires"
    set worst 1e9
    foreach net [lsort -unique [lmap object [get_nets -quiet metal_*] {get_full_name $object}]] {
        set paths [find_timing_paths -through [get_nets $net] -path_delay max -corner ss]
        if {[llength $paths] == 0} {
            puts $out [format "through %-28s unconstrained" $net]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        puts $out [format "through %-28s %8.1f  to %s" $net $slack [get_full_name [get_property $path endpoint]]]
    }
    close $out
    report_checks -through [get_nets metal_*] -path_delay max -corner ss -fields {slew cap fanout} \
        -format full_clock_expanded >> $report
    puts [format "metal_eco: worst setup slack through the new nets after routing %.1f ps at SS" $worst]
    stage_time "metal_eco join" $start
}
