#!/usr/bin/env tclsh

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh check_floorplan.tcl LEVEL PLACED.def \[CONFIG.tcl\]"
    exit 2
}
lassign $argv level def_file config_file
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
if {$config_file ne ""} {
    set config_files [list $config_file]
} else {
    set config_files [list $repo_dir/flow/config/$level.tcl]
    # A variant of a level (the compact top) reads its own settings after the level's, as in the flow.
    if {[info exists env(FLOW_VARIANT)] && $env(FLOW_VARIANT) ne ""} {
        lappend config_files $repo_dir/flow/config/${level}_$env(FLOW_VARIANT).tcl
    }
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

proc skip {name reason} {
    puts [format "%-4s %-14s %s" SKIP $name $reason]
}

foreach file $config_files {
    source $file
}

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
set unplaced {}
set pins {}
set blockages {}
set rows {}
set wire_layers {}
set net_pins [dict create]
set pin_net [dict create]
set m7_straps [dict create]
set point {\( (-?[0-9]+|\*) (-?[0-9]+|\*)(?: -?[0-9]+)? \)}
set m7_segment [string cat {(?:ROUTED|NEW) M7 ([0-9]+)(?: \+ [A-Z]+ \S+)* } $point " " $point]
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
            } elseif {[regexp {^\s*- (\S+) (\S+)} $statement -> name master]} {
                lappend unplaced [list $name $master]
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
            # M7 straps as boxes
            regexp {^\s*- (\S+)} $statement -> net
            foreach {match width x1 y1 x2 y2} [regexp -all -inline $m7_segment $statement] {
                set x2 [expr {$x2 eq "*" ? $x1 : $x2}]
                set y2 [expr {$y2 eq "*" ? $y1 : $y2}]
                set half_x [expr {$x1 == $x2 ? $width / 2.0 : 0}]
                set half_y [expr {$y1 == $y2 ? $width / 2.0 : 0}]
                dict lappend m7_straps $net [list [expr {min($x1, $x2) - $half_x}] [expr {min($y1, $y2) - $half_y}] \
                    [expr {max($x1, $x2) + $half_x}] [expr {max($y1, $y2) + $half_y}]]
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

# HARD OUTLINES
# Macros and partitions in DBU, with the core taken as the die less the configured margin.
proc outline_dbu {component} {
    global master_size dbu
    lassign $component name master x y orient
    lassign $master_size($master) width height
    if {$orient in {E W FE FW}} {
        lassign [list $height $width] width height
    }
    return [list $x $y [expr {$x + round($width * $dbu)}] [expr {$y + round($height * $dbu)}]]
}

set margin [expr {round($core_margin * $dbu)}]
set core [list [expr {$dx1 + $margin}] [expr {$dy1 + $margin}] [expr {$dx2 - $margin}] [expr {$dy2 - $margin}]]
set halo [expr {round($macro_halo * $dbu)}]
set hard {}
set lost {}
foreach component $components {
    lassign $component name master x y orient
    if {![is_macro $master]} {
        continue
    }
    if {[info exists master_size($master)]} {
        lappend hard [list $name $master $orient {*}[outline_dbu $component]]
    } else {
        lappend lost "no size for $master"
    }
}
foreach component $unplaced {
    if {[is_macro [lindex $component 1]]} {
        lappend lost "[lindex $component 0] not placed"
    }
}

proc inside {box frame} {
    lassign $box x1 y1 x2 y2
    lassign $frame fx1 fy1 fx2 fy2
    return [expr {$x1 >= $fx1 && $y1 >= $fy1 && $x2 <= $fx2 && $y2 <= $fy2}]
}

proc overlapping {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other ox1 oy1 ox2 oy2
    return [expr {min($x2, $ox2) > max($x1, $ox1) && min($y2, $oy2) > max($y1, $oy1)}]
}

proc first {faults} {
    return [expr {[llength $faults] ? " ([lindex $faults 0])" : ""}]
}

# MACROS
# No outline may reach into the halo of another. Only macros stacked in one column may touch, sharing a whole
# edge, because one halo then surrounds the column (the ways of a bank cluster, the queue macros of a partition).
set outside {}
set overlaps {}
set close {}
set stacked 0
foreach macro $hard {
    if {![inside [lrange $macro 3 6] $core]} {
        lappend outside [lindex $macro 0]
    }
}
for {set i 0} {$i < [llength $hard]} {incr i} {
    lassign [lindex $hard $i] name master orient x1 y1 x2 y2
    for {set j [expr {$i + 1}]} {$j < [llength $hard]} {incr j} {
        lassign [lindex $hard $j] other other_master other_orient ox1 oy1 ox2 oy2
        set overlap_x [expr {min($x2, $ox2) - max($x1, $ox1)}]
        set overlap_y [expr {min($y2, $oy2) - max($y1, $oy1)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            lappend overlaps "$name on $other"
            continue
        }
        set gap [expr {max(0, -$overlap_x, -$overlap_y)}]
        set column [expr {$master eq "fakeregfile_128x64" && $other_master eq "fakeregfile_128x64" &&
                          $x1 == $ox1 && $x2 == $ox2}]
        if {$gap == 0 && $column} {
            incr stacked
        } elseif {$gap < $halo} {
            lappend close [format "%s %.3f um from %s" $name [microns $gap] $other]
        }
    }
}
report [expr {[llength $hard] > 0 && [llength $lost] == 0 && [llength $outside] == 0 && [llength $overlaps] == 0 &&
              [llength $close] == 0}] macros \
    [format "%d outlines%s, %d outside the core%s, %d overlapping%s, %d closer than %.2f um%s, %d stacked pairs" \
        [llength $hard] [first $lost] [llength $outside] [first $outside] [llength $overlaps] [first $overlaps] \
        [llength $close] $macro_halo [first $close] $stacked]

# PIN EDGES
# The macros' pins lie on the west edge of the master. In front of that edge, over its length, the band must lie in
# the core and hold no other outline.
set pin_edge_side {N west FS west S east FN east W south FW south E north FE north}
set reach [expr {round((2 * $macro_halo + 5.0) * $dbu)}]
set facing {}
set count 0
foreach macro $hard {
    lassign $macro name master orient x1 y1 x2 y2
    if {$master ne "fakeregfile_128x64"} {
        continue
    }
    incr count
    switch [dict get $pin_edge_side $orient] {
        west {set band [list [expr {$x1 - $reach}] $y1 $x1 $y2]}
        east {set band [list $x2 $y1 [expr {$x2 + $reach}] $y2]}
        south {set band [list $x1 [expr {$y1 - $reach}] $x2 $y1]}
        north {set band [list $x1 $y2 $x2 [expr {$y2 + $reach}]]}
    }
    if {![inside $band $core]} {
        lappend facing "$name faces the core edge"
    }
    foreach other $hard {
        if {[lindex $other 0] ne $name && [overlapping $band [lrange $other 3 6]]} {
            lappend facing "$name faces [lindex $other 0]"
        }
    }
}
report [expr {$count > 0 && [llength $lost] == 0 && [llength $facing] == 0}] pin-edges \
    [format "%d macros, %.2f um in front of each pin edge, %d faults%s%s" $count [microns $reach] \
        [llength $facing] [first $facing] [first $lost]]

# CHANNELS
set channel_limit 10.0                  ;# the specification's widest channel between partitions
if {![info exists block_master]} {
    skip channels "$level has no partitions"
    skip m7-straps "$level has no partitions"
} else {
    set faults {}
    set numbered {}
    foreach partition [lsearch -all -inline -exact -index 1 $hard $block_master] {
        set name [lindex $partition 0]
        if {![string match $block_pattern $name] || ![regexp {([0-9]+)$} $name -> number]} {
            lappend faults "$name outside $block_pattern"
            set number -1
        }
        lappend numbered [list $number $partition]
    }
    set partitions [lmap entry [lsort -integer -index 0 $numbered] {lindex $entry 1}]
    set channels {}
    set previous ""
    foreach partition $partitions {
        lassign $partition name master orient x1 y1 x2 y2
        if {$orient ne "N"} {
            lappend faults "$name in [dict get $def_orient $orient]"
        }
        if {$y1 < [lindex $core 1] || $y1 - [lindex $core 1] >= $halo} {
            lappend faults [format "%s at y %.3f, off the south edge" $name [microns $y1]]
        }
        if {$previous ne ""} {
            lassign $previous previous_name - - - previous_y1 previous_x2
            set channel_width [microns [expr {$x1 - $previous_x2}]]
            lappend channels $channel_width
            if {$y1 != $previous_y1} {
                lappend faults "$name out of the row of $previous_name"
            }
            if {$channel_width <= 0 || $channel_width > $channel_limit} {
                lappend faults [format "%.3f um from %s to %s" $channel_width $previous_name $name]
            }
        }
        set previous [list $name $master $orient $x1 $y1 $x2]
    }
    report [expr {[llength $partitions] > 0 && [llength $lost] == 0 && [llength $faults] == 0}] channels \
        [format "%d partitions west to east (%s), channels %s, at most %.2f um%s%s" [llength $partitions] \
            [join [lmap partition $partitions {lindex $partition 0}]] \
            [expr {[llength $channels] ? [format "%.3f to %.3f um" [tcl::mathfunc::min {*}$channels] \
                [tcl::mathfunc::max {*}$channels]] : "none"}] $channel_limit [first $faults] [first $lost]]

    # M7 STRAPS
    # A partition draws its current from the middle of its M6 supply pins, so a VDD and a VSS strap crossing the
    # partition must each come within half a strap's width of that middle.
    set faults {}
    set farthest ""
    if {![dict exists $pdn_straps M7]} {
        lappend faults "no M7 straps in the settings"
        set strap_limit 0.0
    } else {
        set strap_limit [expr {[dict get $pdn_straps M7 width] / 2.0}]
    }
    foreach partition $partitions {
        lassign $partition name master orient x1 y1 x2 y2
        set middle [expr {($x1 + $x2) / 2.0}]
        foreach net {VDD VSS} {
            set nearest ""
            foreach box [expr {[dict exists $m7_straps $net] ? [dict get $m7_straps $net] : {}}] {
                lassign $box sx1 sy1 sx2 sy2
                if {$sy2 <= $y1 || $sy1 >= $y2} {
                    continue
                }
                set distance [microns [expr {max(0, $sx1 - $middle, $middle - $sx2)}]]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest eq ""} {
                lappend faults "no $net M7 strap over $name"
            } else {
                set farthest [expr {$farthest eq "" ? $nearest : max($farthest, $nearest)}]
                if {$nearest > $strap_limit} {
                    lappend faults [format "%s strap %.3f um from the middle of %s" $net $nearest $name]
                }
            }
        }
    }
    report [expr {[llength $partitions] > 0 && [llength $lost] == 0 && [llength $faults] == 0}] m7-straps \
        [format "%d partitions, %s, at most %.3f um%s%s" [llength $partitions] \
            [expr {$farthest eq "" ? "no strap over a partition" :
                   [format "VDD and VSS straps up to %.3f um from a middle" $farthest]}] \
            $strap_limit [first $faults] [first $lost]]
}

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
