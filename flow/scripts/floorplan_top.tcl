# PARTITIONS
# Partition origins sit on a grid common to the site, the M4 and M5 pitches and the rows, so that their pins
# meet the top's tracks.
set block_x_step 0.432
set block_y_step 2.16

proc block_number {inst} {
    regexp {([0-9]+)$} [$inst getName] -> number
    return $number
}

set ordered_blocks [lsort -command {apply {{a b} {expr {[block_number $a] - [block_number $b]}}}} $blocks]
set block_x [expr {$core_llx + [snap_down [expr {($core_width - $row_width) / 2.0}] $block_x_step]}]
set block_y [snap_up $core_lly $block_y_step]
foreach inst $ordered_blocks {
    if {![string match $block_pattern [$inst getName]]} {
        error "partition [$inst getName] does not match $block_pattern"
    }
    place_fixed $inst $block_x $block_y [macro_orientation_for [$inst getName]]
    puts [format "floorplan: partition %s at %.3f %.3f" [$inst getName] $block_x $block_y]
    set block_x [snap_up [expr {$block_x + $block_width + $block_channel}] $block_x_step]
}

# TABLE
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set cluster_width [expr {2 * $macro_width + $cluster_channel}]
# The table has four columns of bank clusters in two rows unless a variant gives table_columns, and a variant may
# widen the gap in the middle of a row into a column for the lookup centre (centre_column, in place of that gap).
if {[info exists table_columns]} {
    if {![info exists centre_column]} {
        set centre_column $cluster_gap
    }
    set table_width [expr {$table_columns * $cluster_width + ($table_columns - 2) * $cluster_gap + $centre_column}]
} else {
    set table_columns 4
    set table_width [expr {4 * $cluster_width + 3 * $cluster_gap}]
}
set table_x [expr {$core_llx + ($core_width - $table_width) / 2.0}]
set table_y [expr {$block_y + $block_height + $merge_band}]
set pin_channels {}

# Each macro pin must lie between two M3 tracks, where the router reaches it from the west along M4. With a track
# inside the 24 nm pin, the router put its access on the pin itself, against the ends of the macro's M4 supply
# bars, and left thousands of spacing faults in the clusters where that happened.
set pin_track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
lassign [$pin_track_grid getGridPatternX 0] pin_track_origin pin_track_count pin_track_step
set pin_track_offset [to_dbu 0.021]     ;# pin centre past the track, as in the clusters that routed cleanly

proc align_pins_to_tracks {inst} {
    global pin_track_origin pin_track_step pin_track_offset
    set pin_box [[[$inst getMaster] findMTerm rdata_out\[0\]] getBBox]
    lassign [$inst getLocation] x y
    set pin_center [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$inst getOrient] eq "MY"} {
        set pin_center [expr {$x + [[$inst getMaster] getWidth] - ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    set error [expr {($pin_center - $pin_track_origin - $pin_track_offset) % $pin_track_step}]
    # Where an M5 track crosses the pin, the router may drop its via onto the pin, and the via's M4 pad then
    # reaches into the macro against the supply bars' ends (thousands of spacing faults at three macros of one
    # floorplan). A level that sets pin_via_clearance moves the macro on by whole M3 pitches until every M5 track
    # stands at least that far from the pin's centre.
    if {[info exists ::pin_via_clearance]} {
        lassign [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] \
            via_origin via_count via_step
        set clearance [to_dbu $::pin_via_clearance]
        set shifted 0
        for {set pitches 0} {$pitches < $via_step} {incr pitches} {
            set center [expr {$pin_center - $error - $pitches * $pin_track_step}]
            set offset [expr {($center - $via_origin) % $via_step}]
            if {min($offset, $via_step - $offset) >= $clearance} {
                set error [expr {$error + $pitches * $pin_track_step}]
                set shifted 1
                break
            }
        }
        if {!$shifted} {
            error "floorplan: no position of [$inst getName] keeps the M5 tracks off its pins"
        }
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $error}] $y
    $inst setPlacementStatus FIRM
}

foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $table_macro_master ||
        ![regexp $table_bank_pattern $name -> bank] || ![regexp $table_way_pattern $name -> way]} {
        error "macro $name is not a table way"
    }
    set row [expr {$bank / $table_columns}]
    set column [expr {$bank % $table_columns}]
    set cluster_x [expr {$table_x + $column * ($cluster_width + $cluster_gap)}]
    if {[info exists centre_column] && $column >= $table_columns / 2} {
        set cluster_x [expr {$cluster_x + $centre_column - $cluster_gap}]
    }
    set cluster_y [expr {$table_y + $row * (2 * $macro_height + $table_row_gap)}]
    if {$way % 2 == 0} {
        set x $cluster_x
    } else {
        set x [expr {$cluster_x + $macro_width + $cluster_channel}]
    }
    set orient [dict get $table_way_orientation $way]
    set x [expr {$core_llx + [snap_down [expr {$x - $core_llx}] $site_width]}]
    set y [snap_down [expr {$cluster_y + ($way / 2) * $macro_height}] $macro_y_step]
    place_fixed $inst $x $y $orient
    align_pins_to_tracks $inst
    set x [microns [lindex [$inst getLocation] 0]]
    if {$way == 0} {
        set channel_llx [expr {$x + $macro_width + $macro_halo}]
        lappend pin_channels [list $channel_llx $y [expr {$channel_llx + $cluster_channel - 2 * $macro_halo}] \
            [expr {$y + 2 * $macro_height}]]
    }
}
puts [format "floorplan: table of %d macros, %.1f um wide, from y %.1f" [llength $macros] $table_width $table_y]

# TOP PINS
proc block_pin_center {inst pin_name} {
    set mterm [[$inst getMaster] findMTerm $pin_name]
    if {$mterm eq "NULL"} {
        return ""
    }
    set box [$mterm getBBox]
    lassign [$inst getLocation] x y
    return [list [microns [expr {$x + ([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_top_pins {side_pins} {
    global ordered_blocks pin_layers die_width die_height pin_corner_keepout
    foreach name [dict get $side_pins south] {
        if {![regexp {^port([0-9]+)_(.*)$} $name -> number pin]} {
            error "floorplan: south pin $name belongs to no partition"
        }
        set inst [lindex $ordered_blocks $number]
        set center [block_pin_center $inst $pin]
        if {$center eq ""} {
            set center [block_pin_center $inst port_$pin]
        }
        if {$center eq ""} {
            error "floorplan: $name has no pin on [$inst getName]"
        }
        place_pin -pin_name $name -layer [dict get $pin_layers south] -location [list [lindex $center 0] 0] \
            -force_to_die_boundary
    }
    puts "floorplan: [llength [dict get $side_pins south]] pins on the south edge below their partitions"

    foreach side {north west east} {
        set names [dict get $side_pins $side]
        set length [expr {$side eq "north" ? $die_width : $die_height}]
        set from $pin_corner_keepout
        set to [expr {$length - $pin_corner_keepout}]
        # West and east pins stay above the partitions, whose ring and scan pins they feed from the north. The
        # east pins (chain ends of the eastern partitions) keep to a band of their own just above them.
        if {$side in {west east}} {
            set from [expr {[microns [lindex [inst_box [lindex $ordered_blocks 0]] 3]] + $pin_corner_keepout}]
        }
        if {$side eq "east" && [info exists ::east_pin_span]} {
            set to [expr {$from + $::east_pin_span}]
        }
        # Decision pins stay over the decision queue at the middle of the north edge.
        if {$side eq "north"} {
            set from [expr {($length - $::decision_pin_span) / 2.0}]
            set to [expr {($length + $::decision_pin_span) / 2.0}]
        }
        place_edge_pins $side $names [dict get $pin_layers $side] $from $to
        puts "floorplan: [llength $names] pins on the $side edge"
    }
}
