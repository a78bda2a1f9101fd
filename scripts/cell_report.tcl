set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database $build_dir/$stage.odb

source $repo_dir/flow/config/$level.tcl
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source $repo_dir/flow/config/${level}_$::env(FLOW_VARIANT).tcl
}

# LIMITS
# Utilization is held to the range of the level's own flow settings.
lassign $utilization_range low high
set limits [dict create slvt_share_pct 28 channel_um 10 utilization_min $low utilization_max $high partitions 4]
# A limits file may only tighten or loosen known limits, so an unknown key fails.
if {[info exists ::env(LIMITS)]} {
    if {![file exists $::env(LIMITS)]} {
        puts "missing limits file $::env(LIMITS)"
        puts "CELL_REPORT FAIL"
        exit 1
    }
    set channel [open $::env(LIMITS)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([A-Za-z_.]+)\s*=\s*([-+0-9.eE]+)\s*$} $line -> key value]} {
            if {![dict exists $limits $key]} {
                puts "unknown limit $key in $::env(LIMITS)"
                puts "CELL_REPORT FAIL"
                exit 1
            }
            dict set limits $key $value
        } elseif {![regexp {^\s*(#.*)?$} $line]} {
            puts "unreadable line in $::env(LIMITS): $line"
            puts "CELL_REPORT FAIL"
            exit 1
        }
    }
    close $channel
}

if {![file exists $database]} {
    puts "missing database $database"
    puts "CELL_REPORT FAIL"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failed 0

# THRESHOLD VOLTAGE
# Cells without signal pins (fillers, decaps, taps) are left out of the count.
set counts {R 0 L 0 SL 0}
set total 0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(FILLER|DECAP)} $name]} {
        set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        continue
    }
    set has_signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set has_signal 1
        }
    }
    if {$has_signal} {
        dict incr counts $flavour
        incr total
    }
}
if {$total == 0} {
    puts "$level: no standard cells in $database, FAIL"
    set failed 1
} else {
    set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
    set verdict [expr {$slvt_share <= [dict get $limits slvt_share_pct] ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s SLVT: %d of %d cells (%.1f%%, RVT %d, LVT %d), limit %s%%, %s" $level \
        [dict get $counts SL] $total $slvt_share [dict get $counts R] [dict get $counts L] \
        [dict get $limits slvt_share_pct] $verdict]
}

# UTILIZATION
# Rows are cut around macros, so the core is taken from the die and the configured margin, as at the floorplan.
# Macros, partitions and taps count as used area.
set die [$block getDieArea]
set core_width [expr {double([$die dx]) / $micron - 2 * $core_margin}]
set core_height [expr {double([$die dy]) / $micron - 2 * $core_margin}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
    puts "$level: no core area, FAIL"
    set failed 1
} else {
    set utilization [expr {$used_area / $core_area}]
    set verdict [expr {$utilization >= [dict get $limits utilization_min] &&
                       $utilization <= [dict get $limits utilization_max] ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    set line [format "%s utilization: %.3f (%.1f um2 over %.1f um2 of core), range %.2f to %.2f" $level \
        $utilization $used_area $core_area [dict get $limits utilization_min] [dict get $limits utilization_max]]
    if {[info exists core_utilization]} {
        append line [format ", started at %.2f" $core_utilization]
    }
    puts "$line, $verdict"
}

# CHANNELS BETWEEN PARTITIONS
# The partitions stand in one row, so each channel is the gap between neighbours in x.
if {[info exists block_master]} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $block_master} {
            set box [$inst getBBox]
            lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        }
    }
    set partitions [lsort -integer -index 0 $partitions]
    if {[llength $partitions] != [dict get $limits partitions]} {
        puts "$level channels: [llength $partitions] instances of $block_master, [dict get $limits partitions] expected, FAIL"
        set failed 1
    }
    for {set index 1} {$index < [llength $partitions]} {incr index} {
        lassign [lindex $partitions [expr {$index - 1}]] x1 y1 x2 y2 west
        lassign [lindex $partitions $index] u1 v1 u2 v2 east
        set width [expr {double($u1 - $x2) / $micron}]
        set verdict PASS
        if {$width < 0 || $width > [dict get $limits channel_um] || $v1 >= $y2 || $y1 >= $v2} {
            set verdict FAIL
            set failed 1
        }
        puts [format "%s channel %s to %s: %.2f um, limit %s um, %s" $level $west $east $width \
            [dict get $limits channel_um] $verdict]
    }
}

if {$failed} {
    puts "CELL_REPORT FAIL"
    exit 1
}
puts "CELL_REPORT PASS"
exit 0
