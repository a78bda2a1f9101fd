# QUEUE MACROS
# The two queue macros stand in a column against the east edge, from the north edge down, with their pin edges
# towards the core-side logic in the west.
set top_y $core_ury

# The pins are 24 nm M4 stubs, 24 nm from the ends of the macro's M4 supply bars, and where an M5 track crosses them
# the router drops its vias onto the pins and cannot clear the bars. The column steps west by whole sites until
# every pin centre lies at the offsets of macro_pin_tracks, so the tracks stay clear of the pins at any die width.
proc pin_track_error {inst x layer_name offset} {
    set pin_box [[[$inst getMaster] findMTerm rdata_out\[0\]] getBBox]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    lassign [$grid getGridPatternX 0] origin count step
    set pin_center [expr {[to_dbu $x] + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    return [expr {($pin_center - $origin - [to_dbu $offset]) % $step}]
}

proc align_column {inst x} {
    global site_width macro_pin_tracks
    for {set step 0} {$step < 64} {incr step} {
        set errors [lmap {layer offset} $macro_pin_tracks {pin_track_error $inst $x $layer $offset}]
        if {[lsort -unique $errors] eq {0}} {
            return $x
        }
        set x [expr {$x - $site_width}]
    }
    error "floorplan: no site puts the pins of [$inst getName] at $macro_pin_tracks"
}

set queue_macros [lmap macro $macros {
    expr {[[$macro getMaster] getName] eq $queue_macro_master ? [list [$macro getName] $macro] : [continue]}
}]
foreach pattern $queue_macro_order {
    set match [lsearch -inline -glob -index 0 $queue_macros $pattern]
    if {$match eq ""} {
        error "no queue macro matches $pattern"
    }
    set inst [lindex $match 1]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set orient [macro_orientation_for [$inst getName]]
    set column_x [expr {$core_llx + [snap_down [expr {$core_urx - $width - $core_llx}] $site_width]}]
    set column_x [align_column $inst $column_x]
    set y [snap_down [expr {$top_y - $height}] $macro_y_step]
    place_fixed $inst $column_x $y $orient
    set top_y $y
    puts [format "floorplan: macro %s at %.3f %.3f" [$inst getName] $column_x $y]
}
set channel_urx [expr {$column_x - $macro_halo}]
set pin_channels [list [list [expr {$channel_urx - $macro_channel}] $top_y $channel_urx $core_ury]]
