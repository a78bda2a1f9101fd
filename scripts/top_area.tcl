set level dedup_top
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set top_dir [file normalize [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "$repo_dir/build/$level"}]]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database $top_dir/$stage.odb

source $repo_dir/flow/config/$level.tcl
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source $repo_dir/flow/config/${level}_$::env(FLOW_VARIANT).tcl
}

proc fail {message} {
    puts $message
    puts "TOP_AREA FAIL"
    exit 1
}

# LIMITS
set limits {die_area_um2 100000}
# A limits file may only tighten or loosen known limits, so an unknown key fails.
if {[info exists ::env(LIMITS)]} {
    if {![file exists $::env(LIMITS)]} {
        fail "missing limits file $::env(LIMITS)"
    }
    set channel [open $::env(LIMITS)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([A-Za-z0-9_.]+)\s*=\s*([-+0-9.eE]+)\s*$} $line -> key value]} {
            if {![dict exists $limits $key]} {
                fail "unknown limit $key in $::env(LIMITS)"
            }
            dict set limits $key $value
        } elseif {![regexp {^\s*(#.*)?$} $line]} {
            fail "unreadable line in $::env(LIMITS): $line"
        }
    }
    close $channel
}

if {![file exists $database]} {
    fail "missing database $database"
}
if {[catch {read_db $database} message]} {
    fail "unreadable database $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "unreadable database $database: no block"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]

# AREA HELPERS
# Boxes are lists {x1 y1 x2 y2} in database units.
proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc clip {box limit} {
    lassign $box x1 y1 x2 y2
    lassign $limit u1 v1 u2 v2
    set x1 [expr {max($x1, $u1)}]
    set y1 [expr {max($y1, $v1)}]
    set x2 [expr {min($x2, $u2)}]
    set y2 [expr {min($y2, $v2)}]
    if {$x2 <= $x1 || $y2 <= $y1} {
        return {}
    }
    return [list $x1 $y1 $x2 $y2]
}

proc um2 {box} {
    lassign $box x1 y1 x2 y2
    return [expr {($x2 - $x1) * ($y2 - $y1) / ($::micron * $::micron)}]
}

# Area covered by a set of boxes that may overlap, taken in vertical slabs between their x edges.
proc union_um2 {boxes} {
    set edges [lsort -integer -unique [concat {*}[lmap box $boxes {lindex $box 0}] \
        {*}[lmap box $boxes {lindex $box 2}]]]
    set area 0.0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} {
                lappend spans [list $y1 $y2]
            }
        }
        set covered 0.0
        set reach ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$reach ne ""} {
                set low [expr {max($low, $reach)}]
                set high [expr {max($high, $reach)}]
            }
            set covered [expr {$covered + $high - $low}]
            set reach $high
        }
        set area [expr {$area + double($right - $left) * $covered}]
    }
    return [expr {$area / ($::micron * $::micron)}]
}

# OUTLINE
# The core is the extent of the rows, which start at the core margin.
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
set die_area [um2 $die]
if {[clip $core $core] eq ""} {
    fail "$level $stage: no rows, so no core area"
}
set core_area [um2 $core]
set failed 0
set verdict [expr {$die_area <= [dict get $limits die_area_um2] ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    set failed 1
}
puts [format "%s %s die: %.3f x %.3f um, %.1f um2, limit %s um2, %s" $level $stage \
    [expr {([lindex $die 2] - [lindex $die 0]) / $micron}] [expr {([lindex $die 3] - [lindex $die 1]) / $micron}] \
    $die_area [dict get $limits die_area_um2] $verdict]
puts [format "%s %s core: %.3f x %.3f um, %.1f um2" $level $stage \
    [expr {([lindex $core 2] - [lindex $core 0]) / $micron}] [expr {([lindex $core 3] - [lindex $core 1]) / $micron}] \
    $core_area]

# BLOCKS AND CELLS
# Taps stand in every row at a fixed pitch and end caps at every row's ends, both of the tap master. Fill and
# decap cells are counted apart from the top's own logic, so that a placed and a final database compare.
set halo [expr {round($macro_halo * $micron)}]
set partitions {}
set macros {}
set halos {}
set macro_masters {}
set classes {logic {0 0.0} taps {0 0.0} fill {0 0.0} decap {0 0.0}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set box [box_of [$inst getBBox]]
        lassign $box x1 y1 x2 y2
        lappend halos [clip [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] \
            [expr {$y2 + $halo}]] $core]
        if {$name eq $block_master} {
            lappend partitions [clip $box $core]
        } else {
            lappend macros [clip $box $core]
            dict incr macro_masters $name
        }
        continue
    }
    if {$name eq $tap_master} {
        set class taps
    } elseif {[string match FILLER* $name]} {
        set class fill
    } elseif {[string match DECAP* $name]} {
        set class decap
    } else {
        set class logic
    }
    lassign [dict get $classes $class] count area
    dict set classes $class [list [incr count] \
        [expr {$area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]]
}

set partition_area [union_um2 [lsearch -all -inline -not $partitions {}]]
set macro_area [union_um2 [lsearch -all -inline -not $macros {}]]
set halo_area [expr {[union_um2 [lsearch -all -inline -not $halos {}]] - $partition_area - $macro_area}]
puts [format "%s %s partitions: %d of %s, %.1f um2 in the core" $level $stage [llength $partitions] $block_master \
    $partition_area]
puts [format "%s %s macros: %d (%s), %.1f um2 in the core" $level $stage [llength $macros] \
    [join [lmap {master count} $macro_masters {string cat "$count $master"}] {, }] $macro_area]
puts [format "%s %s halos: %.2f um around macros and partitions, %.1f um2 in the core" $level $stage $macro_halo \
    $halo_area]
foreach {class label} {logic "standard cells (without taps, fill and decap)" taps "taps and end caps" fill fill \
        decap decap} {
    lassign [dict get $classes $class] count area
    puts [format "%s %s %s: %d cells, %.1f um2" $level $stage $label $count $area]
}

# UTILIZATION
# The top's own logic against the core left beside the blocks, and again without the halos, where rows are cut.
set own_area [lindex [dict get $classes logic] 1]
set beside [expr {$core_area - $partition_area - $macro_area}]
set outside [expr {$beside - $halo_area}]
if {$beside <= 0 || $outside <= 0} {
    fail "$level $stage: the blocks and halos cover the core"
}
puts [format "%s %s utilization beside partitions and macros: %.3f (%.1f of %.1f um2)" $level $stage \
    [expr {$own_area / $beside}] $own_area $beside]
puts [format "%s %s utilization outside their halos too: %.3f (%.1f of %.1f um2)" $level $stage \
    [expr {$own_area / $outside}] $own_area $outside]

if {$failed} {
    puts "TOP_AREA FAIL"
    exit 1
}
puts "TOP_AREA PASS"
exit 0
