source [file join [file dirname [info script]] common.tcl]
source $repo_dir/flow/config/spares.tcl
set start [clock seconds]
set phase $::env(SPARES_PHASE)
set start_dir [file normalize $::env(START_DIR)]
set level_spares [dict get $spare_level $level]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The cells of the level that must stay as they are: everything but the spares.
proc start_insts {block} {
    set insts {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

proc registers {block} {
    set points {}
    foreach inst [start_insts $block] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        lappend points [list [$inst getName] {*}[inst_centre $inst]]
    }
    return $points
}

proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# FREE SITES
# Each row's free intervals, in database units, from every placed cell of the start.
proc free_intervals {block} {
    set rows {}
    set by_y [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set key [$box yMin]
        dict lappend by_y $key [llength $rows]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
                          [[$row getSite] getWidth]]
    }
    set used [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict for {y indices} $by_y {
            if {$y >= [$box yMax] || $y < [$box yMin]} {
                continue
            }
            foreach index $indices {
                lassign [lindex $rows $index] x0 y0 x1
                if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                    dict lappend used $index [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set result {}
    set index 0
    foreach row $rows {
        lassign $row x0 y0 x1 y1 orient site
        set free {}
        set from $x0
        if {[dict exists $used $index]} {
            foreach span [lsort -integer -index 0 [dict get $used $index]] {
                lassign $span lo hi
                if {$lo > $from} {
                    lappend free [list $from $lo]
                }
                set from [expr {max($from, $hi)}]
            }
        }
        if {$from < $x1} {
            lappend free [list $from $x1]
        }
        lappend result [list $y0 $y1 $orient $site $x0 $free]
        incr index
    }
    return $result
}

# KEEP-OUTS
# Rectangles in database units: the rows in front of each macro's pin edge beyond its halo, the port buffers and
# the clock roots.
proc macro_pin_edge {inst} {
    set box [$inst getBBox]
    set sums {0 0}
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        lset sums 0 [expr {[lindex $sums 0] + ([$pin xMin] + [$pin xMax]) / 2}]
        lset sums 1 [expr {[lindex $sums 1] + ([$pin yMin] + [$pin yMax]) / 2}]
        incr count
    }
    set x [expr {[lindex $sums 0] / max(1, $count)}]
    set y [expr {[lindex $sums 1] / max(1, $count)}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set best west
    dict for {edge distance} $distances {
        if {$distance < [dict get $distances $best]} {
            set best $edge
        }
    }
    return $best
}

proc keepouts {block} {
    global macro_halo port_buffer_cell spare_root_keepout spare_pin_keepout
    set halo [dbu $macro_halo]
    set band [dbu $spare_pin_keepout]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] ne "fakeregfile_128x64"} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [expr {[$box yMin] - $halo}]; set x1 [$box xMax]; set y1 [expr {[$box yMax] + $halo}]
        switch [macro_pin_edge $inst] {
            west  { lappend boxes [list [expr {$x0 - $halo - $band}] $y0 [expr {$x0 - $halo}] $y1] }
            east  { lappend boxes [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $band}] $y1] }
            south { lappend boxes [list [expr {$x0 - $halo}] [expr {[$box yMin] - $halo - $band}] [expr {$x1 + $halo}] [expr {[$box yMin] - $halo}]] }
            north { lappend boxes [list [expr {$x0 - $halo}] [expr {[$box yMax] + $halo}] [expr {$x1 + $halo}] [expr {[$box yMax] + $halo + $band}]] }
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Port buffers: a row above and below and a micron either side.
    set row_height [dbu 0.27]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $port_buffer_cell} {
                set box [$inst getBBox]
                lappend boxes [list [expr {[$box xMin] - [dbu 1.0]}] [expr {[$box yMin] - $row_height}] \
                                    [expr {[$box xMax] + [dbu 1.0]}] [expr {[$box yMax] + $row_height}]]
            }
        }
    }

    # Clock roots: the first buffer behind each clock port.
    set reach [dbu $spare_root_keepout]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
    return $boxes
}

# Free intervals of one row inside [x0, x1], less the keep-outs that cross the row.
proc row_room {row x0 x1} {
    global keepout_boxes
    lassign $row y0 y1 orient site origin free
    set blocked {}
    foreach box $keepout_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
            lappend blocked [list $bx0 $bx1]
        }
    }
    set room {}
    foreach span $free {
        lassign $span lo hi
        set lo [expr {max($lo, $x0)}]
        set hi [expr {min($hi, $x1)}]
        set pieces [list [list $lo $hi]]
        foreach cut $blocked {
            lassign $cut c0 c1
            set next {}
            foreach piece $pieces {
                lassign $piece p0 p1
                if {$c1 <= $p0 || $c0 >= $p1} {
                    lappend next $piece
                    continue
                }
                if {$c0 > $p0} { lappend next [list $p0 $c0] }
                if {$c1 < $p1} { lappend next [list $c1 $p1] }
            }
            set pieces $next
        }
        foreach piece $pieces {
            lassign $piece p0 p1
            # Cells start on the site grid.
            set p0 [expr {$origin + (($p0 - $origin + $site - 1) / $site) * $site}]
            if {$p1 - $p0 >= $site} {
                lappend room [list $p0 $p1]
            }
        }
    }
    return $room
}

# PIN ACCESS
# The start's wires stay where they are, so a spare's pin is reachable only through an M2 track that no start wire
# covers above it. held_m2 holds the start's M2 shapes by row, and a place is taken only if every signal pin of the
# cell keeps two free tracks.
proc collect_m2 {block} {
    global held_m2 row_height
    set held_m2 [dict create]
    set layer [[[ord::get_db] getTech] findLayer M2]
    set shape [odb::dbShape]
    set rects {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set via_box [$via getBBox]
                    set dx [expr {[$shape xMin] - [$via_box xMin]}]
                    set dy [expr {[$shape yMin] - [$via_box yMin]}]
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] eq $layer} {
                            lappend rects [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                        }
                    }
                } elseif {[$shape getTechLayer] eq $layer} {
                    lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        for {set row [expr {$y0 / $row_height}]} {$row * $row_height < $y1} {incr row} {
            dict lappend held_m2 $row $rect
        }
    }
}

# Signal pins of a master: the centre x of the widest-spanning M1 strip and its y range, as placed in R0.
proc pin_strips {master} {
    global pin_strip_cache
    set name [$master getName]
    if {[info exists pin_strip_cache($name)]} {
        return $pin_strip_cache($name)
    }
    set strips {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set best {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set span [expr {[$box yMax] - [$box yMin]}]
                if {$best eq "" || $span > [lindex $best 0]} {
                    set best [list $span [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
                }
            }
        }
        lappend strips [lrange $best 1 end]
    }
    set pin_strip_cache($name) $strips
    return $strips
}

proc free_tracks {row_y orient x y_lo y_hi} {
    global held_m2 row_height m2_tracks
    set row [expr {$row_y / $row_height}]
    set rects [expr {[dict exists $held_m2 $row] ? [dict get $held_m2 $row] : {}}]
    set free 0
    foreach track $m2_tracks {
        set local [expr {$orient eq "MX" ? $row_height - $track : $track}]
        if {$local < $y_lo || $local > $y_hi} {
            continue
        }
        set y [expr {$row_y + $track}]
        set clear 1
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$y0 < $y + 9 && $y1 > $y - 9 && $x0 < $x + 45 && $x1 > $x - 45} {
                set clear 0
                break
            }
        }
        incr free $clear
    }
    return $free
}

# M2 shapes inside a master (obstructions of the scan flip-flop and the clock gate), as placed in R0.
proc m2_blockages {master} {
    global m2_blockage_cache
    set name [$master getName]
    if {![info exists m2_blockage_cache($name)]} {
        set boxes {}
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] eq "M2"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set m2_blockage_cache($name) $boxes
    }
    return $m2_blockage_cache($name)
}

proc reachable {master row_y orient x} {
    global held_m2 row_height
    set row [expr {$row_y / $row_height}]
    set rects [expr {[dict exists $held_m2 $row] ? [dict get $held_m2 $row] : {}}]
    foreach box [m2_blockages $master] {
        lassign $box bx0 by0 bx1 by1
        if {$orient eq "MX"} {
            lassign [list [expr {$row_height - $by1}] [expr {$row_height - $by0}]] by0 by1
        }
        set bx0 [expr {$x + $bx0 - 45}]; set bx1 [expr {$x + $bx1 + 45}]
        set by0 [expr {$row_y + $by0 - 36}]; set by1 [expr {$row_y + $by1 + 36}]
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                return 0
            }
        }
    }
    # Places where an earlier round of the tie routing left a violation, barred to the master that lay there.
    global blocked_places
    foreach place $blocked_places {
        lassign $place block_y block_x0 block_x1 block_master
        if {$block_master ne "" && $block_master ne [$master getName]} {
            continue
        }
        if {$block_y == $row_y && $block_x0 < $x + [$master getWidth] && $block_x1 > $x} {
            return 0
        }
    }
    foreach strip [pin_strips $master] {
        lassign $strip centre y_lo y_hi
        if {[free_tracks $row_y $orient [expr {$x + $centre}] $y_lo $y_hi] < 2} {
            return 0
        }
    }
    return 1
}

# PACKING
# Cells go one at a time to the reachable free place nearest the box centre. Returns {name master x y orient} per
# cell, or an empty list when the box holds too few.
proc pack_box {cells cx cy half} {
    global free_rows
    set x0 [dbu [expr {$cx - $half}]]; set x1 [dbu [expr {$cx + $half}]]
    set y0 [dbu [expr {$cy - $half}]]; set y1 [dbu [expr {$cy + $half}]]
    set room {}
    foreach row $free_rows {
        lassign $row ry0 ry1 orient site
        if {$ry0 < $y0 || $ry1 > $y1} {
            continue
        }
        set pieces [row_room $row $x0 $x1]
        if {[llength $pieces]} {
            lappend room [list $ry0 $ry1 $orient $site $pieces]
        }
    }
    if {[llength $room] == 0} {
        return {}
    }
    set placed {}
    set anchors {}
    set site_width [lindex $room 0 3]
    foreach cell $cells {
        lassign $cell name master group
        # A site left free after each spare gives the tie wires room between neighbouring pins.
        set width [expr {[$master getWidth] + $site_width}]
        # A tie group gathers around its tie cell, which goes nearest the box centre, so that each tie net is short.
        # A hold cluster's cells each go nearest the crossing instead.
        if {$::pack_anchored && [dict exists $anchors $group]} {
            lassign [dict get $anchors $group] centre_x centre_y
        } else {
            set centre_x [dbu $cx]; set centre_y [dbu $cy]
        }
        set candidates {}
        set index 0
        foreach entry $room {
            lassign $entry ry0 ry1 orient site pieces
            set dy [expr {abs(($ry0 + $ry1) / 2 - $centre_y)}]
            set piece_index 0
            foreach piece $pieces {
                lassign $piece p0 p1
                if {$p1 - $p0 >= $width} {
                    set last [expr {$p0 + (($p1 - $width - $p0) / $site) * $site}]
                    set x [expr {$p0 + (($centre_x - $width / 2 - $p0) / $site) * $site}]
                    set x [expr {min(max($x, $p0), $last)}]
                    for {set step -12} {$step <= 12} {incr step} {
                        set shifted [expr {$x + $step * $site}]
                        if {$shifted >= $p0 && $shifted <= $last} {
                            lappend candidates [list [expr {$dy + abs($shifted + $width / 2 - $centre_x)}] \
                                                     $index $piece_index $shifted]
                        }
                    }
                }
                incr piece_index
            }
            incr index
        }
        set best {}
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate cost index piece_index x
            lassign [lindex $room $index] ry0 ry1 orient
            if {[reachable $master $ry0 $orient $x]} {
                set best [list $index $piece_index $x]
                break
            }
        }
        if {$best eq ""} {
            return {}
        }
        lassign $best index piece_index x
        lassign [lindex $room $index] ry0 ry1 orient site pieces
        lassign [lindex $pieces $piece_index] p0 p1
        set split {}
        if {$x > $p0} { lappend split [list $p0 $x] }
        if {$x + $width < $p1} { lappend split [list [expr {$x + $width}] $p1] }
        set pieces [lreplace $pieces $piece_index $piece_index {*}$split]
        lset room $index [list $ry0 $ry1 $orient $site $pieces]
        lappend placed [list $name $master $x $ry0 $orient]
        if {![dict exists $anchors $group]} {
            dict set anchors $group [list [expr {$x + $width / 2}] [expr {($ry0 + $ry1) / 2}]]
        }
    }
    return $placed
}

# Tries the box at its nominal centre, then at the nearest centres around it, one step apart. Where free sites are
# few, a box up to 80% wider at the same centre goes ahead of a move, since the move costs reach.
proc pack_near {cells cx cy half {scales {1.0 1.2 1.4 1.6 1.8}}} {
    global spare_box_step
    set candidates {}
    for {set i -20} {$i <= 20} {incr i} {
        for {set j -20} {$j <= 20} {incr j} {
            lappend candidates [list [expr {abs($i) + abs($j)}] [expr {$i * $spare_box_step}] [expr {$j * $spare_box_step}]]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance dx dy
        foreach scale $scales {
            set placed [pack_box $cells [expr {$cx + $dx}] [expr {$cy + $dy}] [expr {$half * $scale}]]
            if {[llength $placed]} {
                return [list $placed [expr {$cx + $dx}] [expr {$cy + $dy}]]
            }
        }
    }
    error "spares: no room for [llength $cells] cells within [expr {20 * $spare_box_step}] um of $cx $cy"
}

proc packed_centre {placed} {
    set xs {}
    set ys {}
    foreach cell $placed {
        lassign $cell name master x y
        lappend xs $x [expr {$x + [$master getWidth]}]
        lappend ys $y [expr {$y + [$master getHeight]}]
    }
    return [list [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]] \
                 [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]]
}

# For registers out of every island's reach: the centre on a grid that reaches most of them and whose box holds an
# island.
proc extra_centre {cells left reach} {
    global block spare_box spare_box_step
    set core [$block getCoreArea]
    set scored {}
    for {set x [um [$core xMin]]} {$x <= [um [$core xMax]]} {set x [expr {$x + $spare_box_step}]} {
        for {set y [um [$core yMin]]} {$y <= [um [$core yMax]]} {set y [expr {$y + $spare_box_step}]} {
            set count 0
            foreach point $left {
                lassign $point name px py
                if {abs($px - $x) + abs($py - $y) <= $reach} {
                    incr count
                }
            }
            if {$count} {
                lappend scored [list $count $x $y]
            }
        }
    }
    # The island's centre is that of the box its cells take, which drifts from the nominal one where the box's
    # free sites lie to one side, so a candidate counts only if the packed island still reaches a register.
    foreach candidate [lsort -integer -decreasing -index 0 $scored] {
        lassign $candidate count x y
        foreach scale {1.0 1.2 1.4 1.6 1.8} {
            set placed [pack_box $cells $x $y [expr {$spare_box / 2 * $scale}]]
            if {[llength $placed] == 0} {
                continue
            }
            lassign [packed_centre $placed] centre_x centre_y
            foreach point $left {
                lassign $point name px py
                if {abs($px - $centre_x) + abs($py - $centre_y) <= $reach} {
                    return [list $x $y]
                }
            }
            break
        }
    }
    error "spares: no island can reach [llength $left] registers: [lrange $left 0 9]"
}

# ISLANDS
# The cells of an island or cluster with their tie groups, in the order that they are packed: each tie cell is
# packed ahead of the cells that it serves, which gather around it.
proc island_cells {prefix mix} {
    global spare_tie_masters spare_tie_fanout
    set db [ord::get_db]
    set by_tie {low {} high {}}
    foreach {function master_name count tie} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set k 0} {$k < $count} {incr k} {
            dict lappend by_tie $tie [list ${prefix}_$function$k $master]
        }
    }
    set cells {}
    set ties {}
    set group 0
    foreach tie {low high} {
        set tie_master [$db findMaster [dict get $spare_tie_masters $tie]]
        set suffix [expr {$tie eq "low" ? "lo" : "hi"}]
        set count 0
        set load 0
        set members {}
        foreach cell [concat [dict get $by_tie $tie] {{}}] {
            set inputs [expr {[llength $cell] ? [input_count [lindex $cell 1]] : 0}]
            if {[llength $members] && ([llength $cell] == 0 || $load + $inputs > $spare_tie_fanout)} {
                set tie_name ${prefix}_tie$suffix$count
                lappend ties [list $tie_name $tie_master [lmap member $members {lindex $member 0}]]
                lappend cells [list $tie_name $tie_master $group]
                foreach member $members {
                    lappend cells [list {*}$member $group]
                }
                incr count
                incr group
                set load 0
                set members {}
            }
            if {[llength $cell]} {
                lappend members $cell
                incr load $inputs
            }
        }
    }
    return [list $cells $ties]
}

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc input_count {master} {
    return [llength [input_pins $master]]
}

# Creates the cells where pack_near put them and ties every input. Returns the island's box in microns.
proc build_island {block placed ties} {
    set box {}
    foreach cell $placed {
        lassign $cell name master x y orient
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set cell_box [$inst getBBox]
        if {$box eq ""} {
            set box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
        } else {
            set box [list [expr {min([lindex $box 0], [$cell_box xMin])}] [expr {min([lindex $box 1], [$cell_box yMin])}] \
                          [expr {max([lindex $box 2], [$cell_box xMax])}] [expr {max([lindex $box 3], [$cell_box yMax])}]]
        }
    }
    foreach tie $ties {
        lassign $tie tie_name tie_master members
        regsub {^spare_(.*)_tie(lo|hi)([0-9]+)$} $tie_name {spare_tie_\1_\2\3} net_name
        set net [odb::dbNet_create $block $net_name]
        set tie_inst [$block findInst $tie_name]
        set output [expr {[regexp {tielo[0-9]+$} $tie_name] ? "L" : "H"}]
        [$tie_inst findITerm $output] connect $net
        foreach member $members {
            set inst [$block findInst $member]
            foreach pin [input_pins [$inst getMaster]] {
                [$inst findITerm $pin] connect $net
            }
        }
        $net setDoNotTouch 1
    }
    foreach cell $placed {
        [$block findInst [lindex $cell 0]] setDoNotTouch 1
    }
    return [lmap value $box {um $value}]
}

# ISLAND CENTRES
# The partition takes a grid over its logic. The top takes the bands of the plan: the link and merge band above the
# partitions and the decision band on the north edge, each with islands at most 2 (R - h/2) apart, a 2 x 2 grid in
# the lookup centre's column, and two islands on the centre line of each bank cluster's logic channel.
proc band_centres {region x0 x1 y0 y1 reach} {
    set height [expr {$y1 - $y0}]
    set pitch [expr {2 * ($reach - $height / 2) - 4.0}]
    set count [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [list $region [expr {$x0 + ($k + 0.5) * ($x1 - $x0) / $count}] [expr {($y0 + $y1) / 2}]]
    }
    return $centres
}

proc grid_centres {region x0 x1 y0 y1 columns rows} {
    set centres {}
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend centres [list $region [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] \
                                          [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    return $centres
}

proc island_centres {block} {
    global level level_spares macro_halo
    set reach [dict get $level_spares reach]
    set core [$block getCoreArea]
    set cx0 [um [$core xMin]]; set cy0 [um [$core yMin]]; set cx1 [um [$core xMax]]; set cy1 [um [$core yMax]]
    set macros {}
    set blocks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {[$master getName] eq "fakeregfile_128x64"} {
            lappend macros $entry
        } else {
            lappend blocks $entry
        }
    }
    if {$level eq "dedup_port"} {
        set logic_x1 $cx1
        foreach box $macros {
            set logic_x1 [expr {min($logic_x1, [lindex $box 0] - $macro_halo - $::spare_pin_keepout)}]
        }
        return [grid_centres grid $cx0 $logic_x1 $cy0 $cy1 4 4]
    }

    set row_y0 [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 1}]]
    set row_y1 [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 3}]]
    set blocks_y1 [tcl::mathfunc::max {*}[lmap box $blocks {lindex $box 3}]]
    set centres [band_centres link $cx0 $cx1 [expr {$blocks_y1 + $macro_halo}] [expr {$row_y0 - $macro_halo}] $reach]
    lappend centres {*}[band_centres decision $cx0 $cx1 [expr {$row_y1 + $macro_halo}] $cy1 $reach]

    # Gaps between neighbouring macros along the row: the clusters' logic channels and the lookup centre's column.
    set edges [lsort -real -index 0 -unique [lmap box $macros {list [lindex $box 0] [lindex $box 2]}]]
    set quarter [expr {$row_y0 + ($row_y1 - $row_y0) / 4}]
    set three_quarters [expr {$row_y0 + 3 * ($row_y1 - $row_y0) / 4}]
    for {set k 1} {$k < [llength $edges]} {incr k} {
        set left [lindex $edges [expr {$k - 1}] 1]
        set right [lindex $edges $k 0]
        set gap [expr {$right - $left}]
        if {$gap > 40.0} {
            lappend centres {*}[grid_centres centre [expr {$left + $macro_halo}] [expr {$right - $macro_halo}] \
                                    [expr {$row_y0 - $macro_halo}] [expr {$row_y1 + $macro_halo}] 2 2]
        } elseif {$gap > 2 * $macro_halo + 5.0} {
            set middle [expr {($left + $right) / 2}]
            lappend centres [list channel $middle $quarter] [list channel $middle $three_quarters]
        }
    }
    return $centres
}

# Registers beyond the reach of every island.
proc uncovered {points centres reach} {
    set left {}
    foreach point $points {
        lassign $point name x y
        set near 0
        foreach centre $centres {
            lassign $centre cx cy
            if {abs($x - $cx) + abs($y - $cy) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend left $point
        }
    }
    return $left
}

# Takes the sites of packed cells out of the free rows.
proc occupy {placed} {
    global free_rows
    foreach cell $placed {
        lassign $cell name master x y orient
        set width [$master getWidth]
        set index 0
        foreach row $free_rows {
            lassign $row ry0 ry1 row_orient site origin free
            if {$ry0 == $y} {
                set next {}
                foreach span $free {
                    lassign $span lo hi
                    if {$x + $width <= $lo || $x >= $hi} {
                        lappend next $span
                        continue
                    }
                    if {$x > $lo} { lappend next [list $lo $x] }
                    if {$x + $width < $hi} { lappend next [list [expr {$x + $width}] $hi] }
                }
                lset free_rows $index [list $ry0 $ry1 $row_orient $site $origin $next]
            }
            incr index
        }
    }
}

proc box_centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

if {$phase eq "place"} {
    # START
    read_db $start_dir/5_3_eco.odb
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    write_def $build_dir/spares_start.def

    set statuses {}
    foreach inst [start_insts $block] {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }

    # The partial blockages of the pin channels kept the placer away from the macro pins. They would bar islands
    # from the channels, whose pin-access rows the keep-outs below now hold free, so they become soft ones. DEF
    # allows a blockage to be soft or partial, not both.
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
            $blockage setMaxDensity 0
            $blockage setSoft
        }
    }
    set keepout_boxes [keepouts $block]
    set free_rows [free_intervals $block]
    set pack_anchored 1
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set m2_tracks {}
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M2]]
    foreach y [$grid getGridY] {
        if {$y >= $row_height} {
            break
        }
        lappend m2_tracks $y
    }
    collect_m2 $block
    set blocked_places {}
    if {[file exists $build_dir/spares_blocked.txt]} {
        set listing [open $build_dir/spares_blocked.txt]
        foreach line [split [read $listing] \n] {
            if {[llength $line] == 4} {
                lappend blocked_places $line
            }
        }
        close $listing
        puts "spares: [llength $blocked_places] places barred by earlier tie routing"
    }
    set half [expr {$spare_box / 2}]
    set reach [dict get $level_spares reach]
    set table [open $report_dir/spares_islands.txt w]
    puts $table "# island and cluster table of the spares stage: name, region, nominal centre, box (um), move (um)"

    # ISLANDS
    set centres {}
    set number 0
    set extra 0
    set plan [island_centres $block]
    set points [registers $block]
    while 1 {
        if {[llength $plan] == 0} {
            # A register beyond every island's reach gets an island of its own, at the farthest one.
            set left [uncovered $points $centres $reach]
            if {[llength $left] == 0} {
                break
            }
            lassign [island_cells spare_probe $spare_mix] cells ties
            set plan [list [list extra {*}[extra_centre $cells $left $reach]]]
            incr extra
            if {$extra > 20} {
                error "spares: registers still out of reach after 20 extra islands, such as $name"
            }
        }
        set plan [lassign $plan entry]
        lassign $entry region nominal_x nominal_y
        set name [format i%02d $number]
        lassign [island_cells spare_$name $spare_mix] cells ties
        lassign [pack_near $cells $nominal_x $nominal_y $half] placed box_x box_y
        set box [build_island $block $placed $ties]
        occupy $placed
        lappend centres [box_centre $box]
        set moved [expr {abs($box_x - $nominal_x) + abs($box_y - $nominal_y)}]
        puts $table [format "island %s region %s nominal %.2f %.2f box %.2f %.2f %.2f %.2f moved %.2f" \
                         $name $region $nominal_x $nominal_y {*}$box $moved]
        puts [format "spares: island %s (%s) at %.1f %.1f, %d cells, box %.1f x %.1f um, moved %.1f um" $name $region \
                  {*}[box_centre $box] [llength $placed] [expr {[lindex $box 2] - [lindex $box 0]}] \
                  [expr {[lindex $box 3] - [lindex $box 1]}] $moved]
        incr number
    }

    # HOLD CLUSTERS
    # Eight hold-repair buffers at the median of each crossing's registers, where a changed register's hold repair
    # gathers.
    dict for {crossing patterns} [dict get $level_spares crossings] {
        set xs {}; set ys {}
        foreach point $points {
            lassign $point name x y
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend xs $x; lappend ys $y
                    break
                }
            }
        }
        if {[llength $xs] == 0} {
            error "spares: no register of crossing $crossing"
        }
        set px [median $xs]; set py [median $ys]
        set mix [list hold $spare_hold_master $spare_hold_cluster low]
        lassign [island_cells spare_h_$crossing $mix] cells ties
        # The cells take the free places nearest the crossing, the tie cell first, in a box twice the reach wide;
        # each buffer must then lie within the reach.
        set pack_anchored 0
        lassign [pack_near $cells $px $py $spare_hold_reach {1.0}] placed box_x box_y
        set pack_anchored 1
        foreach cell $placed {
            lassign $cell name master x y
            set distance [expr {abs([um [expr {$x + [$master getWidth] / 2}]] - $px) + abs([um [expr {$y + [$master getHeight] / 2}]] - $py)}]
            if {$distance > $spare_hold_reach} {
                error [format "spares: %s lies %.1f um from crossing %s" $name $distance $crossing]
            }
        }
        set box [build_island $block $placed $ties]
        occupy $placed
        set moved [expr {abs($box_x - $px) + abs($box_y - $py)}]
        puts $table [format "cluster %s point %.2f %.2f box %.2f %.2f %.2f %.2f moved %.2f" $crossing $px $py {*}$box $moved]
        puts [format "spares: cluster %s at %.1f %.1f, crossing point %.1f %.1f" $crossing {*}[box_centre $box] $px $py]
    }
    close $table

    global_connect
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
    save_stage spares_placed
    write_def $build_dir/spares_placed.def
    stage_time "spares place" $start
}

# TIE ROUTING
# A scratch design read from the placed DEF: every net but the tie nets is held, its wiring made into special
# wiring that the router keeps clear of, so that no start wire moves. Only the tie nets are routed.
proc drc_count {report} {
    if {![file exists $report]} {
        error "spares: the router wrote no violation report $report"
    }
    set listing [open $report]
    set count [regexp -all {violation type:} [read $listing]]
    close $listing
    return $count
}

if {$phase eq "route"} {
    read_def $build_dir/spares_placed.def
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set held 0
    set tie_nets 0
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[string match spare_tie_* [$net getName]]} {
            incr tie_nets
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
    puts "spares: $held nets held, $tie_nets tie nets to route"

    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    global_route -verbose
    set drc_report $report_dir/spares_route.drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1 -no_timing
    set violations [drc_count $drc_report]
    puts "spares: $violations violations left by the tie routing"

    # The place of each spare cell under a violation is barred to its master, and the stage places the islands
    # again. Barring every master a micron either side moved a whole island in a full corner of the partition
    # until a register fell out of its reach.
    if {$violations > 0} {
        set listing [open $drc_report]
        set text [read $listing]
        close $listing
        set barred [open $build_dir/spares_blocked.txt a]
        foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
            set x0 [dbu [expr {$x0 - 0.5}]]; set y0 [dbu [expr {$y0 - 0.3}]]
            set x1 [dbu [expr {$x1 + 0.5}]]; set y1 [dbu [expr {$y1 + 0.3}]]
            foreach inst [$block getInsts] {
                if {![string match spare_* [$inst getName]]} {
                    continue
                }
                set box [$inst getBBox]
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    puts $barred [list [$box yMin] [$box xMin] [$box xMax] [[$inst getMaster] getName]]
                    puts "spares: [$inst getName] at [um [$box xMin]] [um [$box yMin]] lies under a violation"
                }
            }
        }
        close $barred
        exit 2
    }
    write_def $build_dir/spares_routed.def
    stage_time "spares route" $start
}

# JOIN
# The placed DEF with the tie nets' wiring spliced in (scripts/spares_def.py) becomes the stage's database.
if {$phase eq "join"} {
    read_def $build_dir/spares_joined.def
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
    set ties 0
    foreach net [$block getNets] {
        if {[string match spare_tie_* [$net getName]]} {
            if {[$net getWire] eq "NULL"} {
                error "spares: tie net [$net getName] has no wiring"
            }
            $net setDoNotTouch 1
            incr ties
        }
    }
    puts "spares: $spares spare cells and $ties tie nets"
    check_placement -verbose
    save_stage 5_4_spares
    write_def $build_dir/5_4_spares.def
    stage_time "spares join" $start
}
