#!/usr/bin/env tclsh

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh check_floorplan.tcl LEVEL PLACED.def \[CONFIG.tcl\]"
    exit 2
}
lassign $argv level def_file config_file
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
if {$config_file eq ""} {
    set config_file $repo_dir/flow/config/$level.tcl
}
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef

# The specification's top routing layer for each level.
set layer_limit {dedup_port M6 dedup_top M7}

set failures 0
proc report {ok name detail} {
    global failures
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

source $config_file

# LIBRARY SIZES
proc read_lef_sizes {file} {
    global master_size
    set channel [open $file]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            set master_size($macro) [list $width $height]
            set macro ""
        }
    }
    close $channel
}

foreach flavour {R L SL} {
    read_lef_sizes $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef_sizes $lef_dir/fakeregfile_128x64.lef
if {[info exists block_master]} {
    set views [expr {[info exists env(PORT_VIEWS)] ? $env(PORT_VIEWS) : "$repo_dir/build/dedup_port/views"}]
    if {[file exists $views/$block_master.lef]} {
        read_lef_sizes $views/$block_master.lef
    }
}

# DEF
set channel [open $def_file]
set section ""
set statement ""
set dbu 1000
set components {}
set pins {}
set blockages {}
set rows {}
set wire_layers {}
set net_pins [dict create]
set pin_net [dict create]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$section eq ""} {
        if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> dbu]} {
            continue
        }
        if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> dx1 dy1 dx2 dy2]} {
            continue
        }
        if {[regexp {^ROW \S+ \S+ ([0-9]+) ([0-9]+) \S+ DO ([0-9]+) BY ([0-9]+) STEP ([0-9]+) ([0-9]+)} $line \
                -> x y count_x count_y step_x step_y]} {
            lappend rows [list $x $y [expr {$x + $count_x * $step_x}]]
            continue
        }
        if {[regexp {^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS) } $line -> section]} {
            set statement ""
        }
        continue
    }
    if {[string match "END *" $line]} {
        set section ""
        continue
    }
    append statement " " $line
    if {![string match "*;" $line]} {
        continue
    }
    switch $section {
        COMPONENTS {
            if {[regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} \
                    $statement -> name master status x y orient]} {
                lappend components [list $name $master $x $y $orient]
            }
        }
        PINS {
            if {[regexp {^\s*- (\S+) \+ NET (\S+)} $statement -> name net] &&
                ![string match "*+ SPECIAL*" $statement]} {
                regexp {\+ DIRECTION (\S+)} $statement -> direction
                set layer ""
                regexp {\+ LAYER (\S+)} $statement -> layer
                if {[regexp {\+ (PLACED|FIXED|COVER) \( (-?[0-9]+) (-?[0-9]+) \)} $statement -> status x y]} {
                    dict set pins $name [list $x $y $layer $direction]
                } else {
                    dict set pins $name [list "" "" $layer $direction]
                }
            }
        }
        BLOCKAGES {
            if {[regexp {PLACEMENT.*RECT \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} \
                    $statement -> x1 y1 x2 y2]} {
                lappend blockages [list $x1 $y1 $x2 $y2]
            }
        }
        NETS {
            if {[regexp {^\s*- (\S+)} $statement -> net]} {
                set connections [lindex [split $statement "+;"] 0]
                foreach {match inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $connections] {
                    if {$inst eq "PIN"} {
                        dict lappend net_pins $net [list PIN $pin]
                        dict set pin_net "PIN $pin" $net
                    } else {
                        dict lappend net_pins $net [list $inst $pin]
                        dict set pin_net "$inst $pin" $net
                    }
                }
                foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+)} $statement] {
                    dict set wire_layers $layer 1
                }
            }
        }
        SPECIALNETS {
            foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+)} $statement] {
                dict set wire_layers $layer 1
            }
        }
    }
    set statement ""
}
close $channel

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

set die_width [microns [expr {$dx2 - $dx1}]]
set die_height [microns [expr {$dy2 - $dy1}]]
set masters {}
foreach component $components {
    dict set masters [lindex $component 0] [lindex $component 1]
}

proc is_macro {master} {
    return [expr {$master eq "fakeregfile_128x64" || ([info exists ::block_master] && $master eq $::block_master)}]
}

# Outline of a placed cell in microns, turned by its orientation.
proc outline {component} {
    global master_size
    lassign $component name master x y orient
    lassign $master_size($master) width height
    if {$orient in {E W FE FW}} {
        lassign [list $height $width] width height
    }
    set llx [microns $x]
    set lly [microns $y]
    return [list $llx $lly [expr {$llx + $width}] [expr {$lly + $height}]]
}

# UTILIZATION
set missing {}
set used_area 0.0
foreach component $components {
    set master [lindex $component 1]
    if {[regexp {^(FILLER|DECAP)} $master]} {
        continue
    }
    if {![info exists master_size($master)]} {
        dict set missing $master 1
        continue
    }
    lassign $master_size($master) width height
    set used_area [expr {$used_area + $width * $height}]
}
if {[llength $rows] == 0} {
    report 0 utilization "the DEF has no rows"
} elseif {[dict size $missing] > 0} {
    report 0 utilization "no size for [dict keys $missing]"
} else {
    # Rows are cut around macros, so the core is taken from the die and the configured margin.
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set core_area [expr {$core_width * $core_height}]
    set utilization [expr {$used_area / $core_area}]
    lassign $utilization_range low high
    report [expr {$utilization >= $low && $utilization <= $high}] utilization \
        [format "%.3f of the core (%.1f um2 over %.1f um2), range %.2f to %.2f" $utilization $used_area \
            $core_area $low $high]
}

# KEEP-OUTS
# No cell may lie in the halo of a macro or partition, and each table or queue macro needs a blockage in
# front of its pin edge.
set macro_outlines {}
foreach component $components {
    if {[is_macro [lindex $component 1]] && [info exists master_size([lindex $component 1])]} {
        lappend macro_outlines [list [lindex $component 0] [lindex $component 1] [lindex $component 4] \
            [outline $component]]
    }
}
set intruders 0
set example ""
foreach component $components {
    if {[is_macro [lindex $component 1]] || ![info exists master_size([lindex $component 1])]} {
        continue
    }
    lassign [outline $component] x1 y1 x2 y2
    foreach macro $macro_outlines {
        lassign [lindex $macro 3] mx1 my1 mx2 my2
        set halo [expr {$macro_halo - 0.01}]
        if {$x2 > $mx1 - $halo && $x1 < $mx2 + $halo && $y2 > $my1 - $halo && $y1 < $my2 + $halo} {
            incr intruders
            set example "[lindex $component 0] in the halo of [lindex $macro 0]"
        }
    }
}
set unguarded {}
foreach macro $macro_outlines {
    lassign $macro name master orient box
    if {$master ne "fakeregfile_128x64"} {
        continue
    }
    lassign $box mx1 my1 mx2 my2
    set edge [expr {$orient eq "FN" ? $mx2 : $mx1}]
    set guarded 0
    foreach blockage $blockages {
        lassign [lmap value $blockage {microns $value}] bx1 by1 bx2 by2
        set reach [expr {$macro_halo + 1.0}]
        set facing [expr {$orient eq "FN" ? ($bx1 >= $edge - 0.01 && $bx1 <= $edge + $reach) :
                                           ($bx2 <= $edge + 0.01 && $bx2 >= $edge - $reach)}]
        if {$facing && $by2 > $my1 && $by1 < $my2} {
            set guarded 1
        }
    }
    if {!$guarded} {
        lappend unguarded $name
    }
}
report [expr {$intruders == 0 && [llength $unguarded] == 0 && [llength $macro_outlines] > 0}] keep-outs \
    [format "%d macros, %d cells inside a %.2f um halo%s, %d pin edges without a blockage%s" \
        [llength $macro_outlines] $intruders $macro_halo [expr {$example ne "" ? " ($example)" : ""}] \
        [llength $unguarded] [expr {[llength $unguarded] ? " ([lindex $unguarded 0])" : ""}]]

# PIN SIDES
proc expand_pin_pattern {pattern names} {
    if {[regexp {^(.+)\[([0-9]+)-([0-9]+)\]$} $pattern -> base low high]} {
        set matched {}
        for {set bit $low} {$bit <= $high} {incr bit} {
            if {"$base\[$bit\]" in $names} {
                lappend matched "$base\[$bit\]"
            }
        }
        return $matched
    }
    return [lmap name $names {expr {[string match $pattern $name] ? $name : [continue]}}]
}

set signal_pins [dict keys $pins]
set expected_side {}
set unmatched {}
foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
        set matched [expand_pin_pattern $pattern $signal_pins]
        if {[llength $matched] == 0} {
            lappend unmatched $pattern
        }
        foreach name $matched {
            if {![dict exists $expected_side $name]} {
                dict set expected_side $name $side
            }
        }
    }
}
set wrong {}
set unplanned {}
set tolerance 0.5
dict for {name pin} $pins {
    lassign $pin x y layer direction
    if {![dict exists $expected_side $name]} {
        lappend unplanned $name
        continue
    }
    set side "none"
    if {$x ne ""} {
        set x [microns $x]
        set y [microns $y]
        if {$y <= $tolerance} {
            set side south
        } elseif {$y >= $die_height - $tolerance} {
            set side north
        } elseif {$x <= $tolerance} {
            set side west
        } elseif {$x >= $die_width - $tolerance} {
            set side east
        }
    }
    if {$side ne [dict get $expected_side $name]} {
        lappend wrong "$name on $side, planned [dict get $expected_side $name]"
    }
}
report [expr {[llength $wrong] == 0 && [llength $unplanned] == 0 && [llength $unmatched] == 0}] pin-sides \
    [format "%d pins, %d off their planned side%s, %d without a planned side%s, %d planned groups missing%s" \
        [dict size $pins] [llength $wrong] [expr {[llength $wrong] ? " ([lindex $wrong 0])" : ""}] \
        [llength $unplanned] [expr {[llength $unplanned] ? " ([lindex $unplanned 0])" : ""}] \
        [llength $unmatched] [expr {[llength $unmatched] ? " ([lindex $unmatched 0])" : ""}]]

# MACRO ORIENTATION
set def_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
set misturned {}
foreach macro $macro_outlines {
    lassign $macro name master orient
    set planned ""
    if {[info exists table_way_orientation] && [regexp $table_way_pattern $name -> way]} {
        set planned [dict get $table_way_orientation $way]
    } else {
        foreach {pattern planned_orient} $macro_orientation {
            if {[string match $pattern $name]} {
                set planned $planned_orient
                break
            }
        }
    }
    if {$planned ne [dict get $def_orient $orient]} {
        lappend misturned "$name [dict get $def_orient $orient], planned [expr {$planned eq "" ? "none" : $planned}]"
    }
}
report [expr {[llength $misturned] == 0 && [llength $macro_outlines] > 0}] orientation \
    [format "%d macros, %d not as planned%s" [llength $macro_outlines] [llength $misturned] \
        [expr {[llength $misturned] ? " ([lindex $misturned 0])" : ""}]]

# SCAN CHAINS
# Each scan_out is traced back through buffers, flops (SI) and lockup latches (D) to a scan_in port.
proc net_driver {net} {
    global net_pins masters pins
    foreach connection [dict get $net_pins $net] {
        lassign $connection inst pin
        if {$inst eq "PIN"} {
            if {[lindex [dict get $pins $pin] 3] eq "INPUT"} {
                return $connection
            }
        } elseif {$pin in {Y QN Q GCLK}} {
            return $connection
        }
    }
    return ""
}

set chain_lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port "scan_out\[$chain\]"
    if {![dict exists $pin_net "PIN $port"]} {
        lappend chain_faults "$port unconnected"
        continue
    }
    set net [dict get $pin_net "PIN $port"]
    set flops 0
    set steps 0
    set last_flop ""
    set end ""
    while {$steps < 100000} {
        incr steps
        set driver [net_driver $net]
        if {$driver eq ""} {
            set end "undriven net $net"
            break
        }
        lassign $driver inst pin
        if {$inst eq "PIN"} {
            set end $pin
            break
        }
        set master [dict get $masters $inst]
        if {[string match SDFH* $master]} {
            if {$flops == 0} {
                set last_flop $inst
            }
            incr flops
            set input SI
        } elseif {[regexp {^(DLL|BUF|HB|INV)} $master]} {
            set input [expr {[string match DLL* $master] ? "D" : "A"}]
        } else {
            set end "$inst ($master)"
            break
        }
        if {![dict exists $pin_net "$inst $input"]} {
            set end "$inst $input unconnected"
            break
        }
        set net [dict get $pin_net "$inst $input"]
    }
    if {$end ne "scan_in\[$chain\]"} {
        lappend chain_faults "$port reaches $end"
    } elseif {[string match $sync_first_stage_pattern $last_flop]} {
        lappend chain_faults "$port ends on $last_flop"
    }
    lappend chain_lengths $flops
}
set longest [expr {[llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] : 0}]
report [expr {[llength $chain_faults] == 0 && $longest <= $scan_chain_limit && $longest > 0}] scan-chains \
    [format "%d chains planned, longest %d flops (limit %d), %d faults%s" $scan_chain_count $longest \
        $scan_chain_limit [llength $chain_faults] \
        [expr {[llength $chain_faults] ? " ([lindex $chain_faults 0])" : ""}]]

# ROUTING LAYERS
proc layer_number {name} {
    regexp {^M([0-9]+)$} $name -> number
    return $number
}
set limit [dict get $layer_limit $level]
set faults {}
if {$max_routing_layer ne $limit} {
    lappend faults "settings route up to $max_routing_layer"
}
dict for {name pin} $pins {
    set layer [lindex $pin 2]
    if {$layer ne "" && [layer_number $layer] > [layer_number $limit]} {
        lappend faults "pin $name on $layer"
    }
}
foreach layer [dict keys $wire_layers] {
    if {[layer_number $layer] > [layer_number $limit]} {
        lappend faults "wires on $layer"
    }
}
report [expr {[llength $faults] == 0}] routing-layers \
    [format "M1 to %s allowed, settings M1 to %s, wires on %s%s" $limit $max_routing_layer \
        [expr {[dict size $wire_layers] ? [join [lsort [dict keys $wire_layers]] " "] : "none"}] \
        [expr {[llength $faults] ? ", [lindex $faults 0]" : ""}]]

exit [expr {$failures > 0}]
