source [file join [file dirname [info script]] common.tcl]
source $script_dir/scan.tcl
set start [clock seconds]

read_verilog $build_dir/1_synth.v
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc layer_tracks {layer_name along} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set coordinates [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [lmap value $coordinates {microns $value}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[info exists block_master] && [$master getName] eq $block_master} {
            lappend blocks $inst
        } else {
            lappend macros $inst
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2 (%d macros, %d blocks)" \
    $cell_area $macro_area [llength $macros] [llength $blocks]]

foreach library [[ord::get_db] getLibs] {
    set site_master [$library findSite $place_site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]

# DIE AND CORE
if {![info exists block_master]} {
    # Partition: sized from the synthesized area at the starting utilization.
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [snap_up [expr {sqrt($core_area / $aspect_ratio)}] $row_height]
    set core_width [snap_up [expr {$core_height * $aspect_ratio}] $site_width]
} else {
    # Top: the row of partitions sets the width, and the table and logic bands above them the height.
    set block_width [microns [[[lindex $blocks 0] getMaster] getWidth]]
    set block_height [microns [[[lindex $blocks 0] getMaster] getHeight]]
    set block_count [llength $blocks]
    set row_width [expr {$block_count * $block_width + ($block_count - 1) * $block_channel}]
    set core_width [snap_up [expr {$row_width + 2 * $block_side_space}] $site_width]
    set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
    if {[info exists table_rows]} {
        # A variant may give the table another number of rows of bank clusters.
        set table_height [expr {$table_rows * 2 * $macro_height + ($table_rows - 1) * $table_row_gap}]
    } else {
        set table_height [expr {2 * 2 * $macro_height + $table_row_gap}]
    }
    set core_height [snap_up [expr {$block_height + $merge_band + $table_height + $decision_band}] $row_height]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $place_site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% of the core for cells and macros" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

proc macro_orientation_for {name} {
    foreach {pattern orient} $::macro_orientation {
        if {[string match $pattern $name]} {
            return $orient
        }
    }
    error "no planned orientation for macro $name"
}

# Macro origins sit on the M4 pitch so that the pins on their pin edge line up with the routing tracks.
set macro_y_step 0.048

source $script_dir/floorplan_[string map {dedup_ ""} $level].tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# KEEP-OUTS
# Rows are cut by the halo around each macro. The band in front of the pin edge is held at a lower density,
# so that the hold buffers at the macro inputs find room and the pins stay reachable. The band leaves out the
# columns of tap and end cells, which the legaliser would otherwise count as misplaced.
foreach channel $pin_channels {
    lassign [lmap value $channel {to_dbu $value}] llx lly urx ury
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            continue
        }
        lassign [inst_box $inst] x1 y1 x2 y2
        if {$x2 > $llx && $x1 < $urx && $y2 > $lly && $y1 < $ury} {
            lappend taken [list $x1 $x2]
        }
    }
    set from $llx
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $urx $urx]]] {
        lassign $span x1 x2
        if {$x1 - $from >= [to_dbu 1.0]} {
            set blockage [odb::dbBlockage_create $block $from $lly $x1 $ury]
            $blockage setMaxDensity $macro_channel_density
        }
        set from [expr {max($from, $x2)}]
    }
}

# PINS
proc pin_index {name} {
    if {[regexp {\[([0-9]+)\]$} $name -> index]} {
        return $index
    }
    return -1
}

proc expand_pin_pattern {pattern names} {
    if {[regexp {^(.+)\[([0-9]+)-([0-9]+)\]$} $pattern -> base low high]} {
        set matched {}
        for {set bit $low} {$bit <= $high} {incr bit} {
            if {[lsearch -exact $names "$base\[$bit\]"] >= 0} {
                lappend matched "$base\[$bit\]"
            }
        }
        return $matched
    }
    set matched {}
    foreach name $names {
        if {[string match $pattern $name]} {
            lappend matched [list [regsub {\[[0-9]+\]$} $name {}] [pin_index $name] $name]
        }
    }
    return [lmap entry [lsort -index 0 [lsort -integer -index 1 $matched]] {lindex $entry 2}]
}


# Pins are spread evenly over the free part of the edge in the listed order, each on its own track.
proc place_edge_pins {side names layer from to} {
    global die_width die_height
    set along [expr {$side in {south north} ? "x" : "y"}]
    set tracks [lsort -real [lmap value [layer_tracks $layer $along] \
        {expr {$value >= $from && $value <= $to ? $value : [continue]}}]]
    set count [llength $names]
    if {$count == 0} {
        return
    }
    if {$count > [llength $tracks]} {
        error "floorplan: $count pins on the $side edge but only [llength $tracks] tracks on $layer"
    }
    set step [expr {double([llength $tracks]) / $count}]
    set index 0
    foreach name $names {
        set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        switch $side {
            south {set location [list $track 0]}
            north {set location [list $track $die_height]}
            west {set location [list 0 $track]}
            east {set location [list $die_width $track]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
set placed_pins {}
set side_pins {}
foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        foreach name [expand_pin_pattern $pattern $port_names] {
            if {$name ni $placed_pins} {
                lappend names $name
                lappend placed_pins $name
            }
        }
    }
    dict set side_pins $side $names
}
set unplaced [lmap name $port_names {expr {$name in $placed_pins ? [continue] : $name}}]
if {[llength $unplaced] > 0} {
    error "floorplan: ports without a side: [lrange $unplaced 0 20]"
}

if {[info exists block_master]} {
    place_top_pins $side_pins
} else {
    dict for {side names} $side_pins {
        set length [expr {$side in {south north} ? $die_width : $die_height}]
        set from $pin_corner_keepout
        set to [expr {$length - $pin_corner_keepout}]
        # Pins on the east edge stay clear of the macro column.
        if {$side eq "east"} {
            set to [expr {$top_y - $macro_halo}]
        }
        place_edge_pins $side $names [dict get $pin_layers $side] $from $to
        puts "floorplan: [llength $names] pins on the $side edge"
    }
}

# SCAN CELLS
scan_swap_flops
scan_connect_clock_gates

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# A hardened partition draws its current along each of its M6 supply pins from the middle of the pin, so at the
# top the M7 straps can be set so that a pair stands astride the middle of every partition: their pitch is a
# whole fraction of the partitions' pitch, and their offset puts a VDD strap just west of the first partition's
# middle and its VSS strap just east of it.
if {[info exists m7_straps_per_partition] && [llength $blocks] > 1} {
    set strap [dict get $pdn_straps M7]
    set first [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $blocks] 0]
    set second [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $blocks] 1]
    set partition_pitch [expr {[[$second getBBox] xMin] - [[$first getBBox] xMin]}]
    if {$partition_pitch % $m7_straps_per_partition != 0} {
        error "floorplan: the partitions' pitch of [microns $partition_pitch] um has no whole fraction $m7_straps_per_partition"
    }
    set middle [expr {([[$first getBBox] xMin] + [[$first getBBox] xMax]) / 2}]
    set pitch [expr {$partition_pitch / $m7_straps_per_partition}]
    set west_edge [expr {$middle - [to_dbu [dict get $strap spacing]] / 2 - [to_dbu [dict get $strap width]]}]
    set offset [expr {($west_edge - [to_dbu $core_llx] - [to_dbu $m7_offset_origin]) % $pitch}]
    dict set strap pitch [microns $pitch]
    dict set strap offset [microns $offset]
    dict set pdn_straps M7 $strap
    puts [format "floorplan: M7 straps at a pitch of %.3f um and an offset of %.3f um" [microns $pitch] [microns $offset]]
}
dict for {layer strap} $pdn_straps {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {[dict exists $pdn_straps M7]} {
    # The deck wants 45 nm between V6 cuts, and the default arrays stand 34 nm apart.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m7_cut_pitch
}

# The macros' supply pins are M4 bars across their width, joined by the M5 straps that pass over them.
define_pdn_grid -name queue_macros -macro -cells fakeregfile_128x64 -halo [list $macro_halo] -voltage_domains CORE
add_pdn_connect -grid queue_macros -layers {M4 M5}

if {[info exists block_master]} {
    define_pdn_grid -name partitions -macro -cells $block_master -halo [list $macro_halo] -voltage_domains CORE
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $pdn_m7_cut_pitch
}
pdngen

# Each partition's middle must have a VDD strap and a VSS strap within half a strap's width of it.
if {[info exists m7_straps_per_partition]} {
    foreach inst $blocks {
        set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        foreach net_name {VDD VSS} {
            set nearest ""
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                        continue
                    }
                    set distance [expr {max(0, [$box xMin] - $middle, $middle - [$box xMax])}]
                    if {$nearest eq "" || $distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
            puts [format "floorplan: %s M7 strap %.3f um from the middle of %s" $net_name [microns $nearest] [$inst getName]]
        }
    }
}

# REPORTS
set core_box [$block getCoreArea]
set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "core %.3f x %.3f um at %.3f %.3f" $core_width $core_height $core_llx $core_lly]
puts $report [format "synthesized cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [concat $macros $blocks] {
    lassign [inst_box $inst] llx lly urx ury
    puts $report [format "macro %s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [microns $llx] [microns $lly]]
}
close $report
report_design_area

save_stage 2_floorplan
write_def $build_dir/2_floorplan.def
stage_time floorplan $start
