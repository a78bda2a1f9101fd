source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_final"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$report_dir/$stage.png"}]

read_def $build_dir/$stage.def

# SPARE ISLANDS
# The boxes of the spare islands and hold clusters are outlined on M9, which lies above every other layer.
if {[info exists ::env(IMAGE_MARKS)]} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer M9]
    set net [odb::dbNet_create $block spare_island_marks]
    $net setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    set line [expr {round(0.5 * $micron)}]
    set table [open $::env(IMAGE_MARKS)]
    foreach entry [split [read $table] \n] {
        if {![regexp {box ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} $entry -> x0 y0 x1 y1]} {
            continue
        }
        set x0 [expr {round($x0 * $micron) - $line}]; set y0 [expr {round($y0 * $micron) - $line}]
        set x1 [expr {round($x1 * $micron) + $line}]; set y1 [expr {round($y1 * $micron) + $line}]
        odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $line}] STRIPE
        odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $line}] $x1 $y1 STRIPE
        odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $line}] $y1 STRIPE
        odb::dbSBox_create $wire $layer [expr {$x1 - $line}] $y0 $x1 $y1 STRIPE
    }
    close $table
}
# CHANGED NETS
# The routed segments of a metal-only change's nets (scripts/metal_def.py segments) are drawn again on M9, widened,
# so that they stand out at a small size.
if {[info exists ::env(IMAGE_SEGMENTS)]} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer M9]
    set marks [odb::dbNet_create $block changed_net_marks]
    $marks setSpecial
    set wire [odb::dbSWire_create $marks ROUTED]
    set widen [expr {round(0.4 * $micron)}]
    set listing [open $::env(IMAGE_SEGMENTS)]
    foreach entry [split [string trim [read $listing]] "\n"] {
        lassign $entry x0 y0 x1 y1
        odb::dbSBox_create $wire $layer [expr {$x0 - $widen}] [expr {$y0 - $widen}] [expr {$x1 + $widen}] \
            [expr {$y1 + $widen}] STRIPE
    }
    close $listing
}
save_image -width $width $image
