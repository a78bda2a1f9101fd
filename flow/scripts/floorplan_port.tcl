# QUEUE MACROS
# The two queue macros stand in a column against the east edge, from the north edge down, with their pin edges
# towards the core-side logic in the west.
set top_y $core_ury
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
    set y [snap_down [expr {$top_y - $height}] $macro_y_step]
    place_fixed $inst $column_x $y $orient
    set top_y $y
    puts [format "floorplan: macro %s at %.3f %.3f" [$inst getName] $column_x $y]
}
set channel_urx [expr {$column_x - $macro_halo}]
set pin_channels [list [list [expr {$channel_urx - $macro_channel}] $top_y $channel_urx $core_ury]]
