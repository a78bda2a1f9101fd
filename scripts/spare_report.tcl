# Leakage is read at the typical corner alone, so the session reads no other.
set ::env(CORNER) tt
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts common.tcl]
source $repo_dir/flow/config/spares.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build_dir/$stage.odb"}]
set island_table [expr {[info exists ::env(ISLAND_TABLE)] ? $::env(ISLAND_TABLE) : "$report_dir/spares_islands.txt"}]
set eco_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
set report [open $report_dir/spare_report.txt w]
set failed 0

proc say {line} {
    puts $line
    puts $::report $line
}

proc judge {ok line} {
    if {$ok} {
        say "$line, PASS"
    } else {
        say "$line, FAIL"
        set ::failed 1
    }
}

proc stop {message} {
    say $message
    say "SPARE_REPORT FAIL"
    close $::report
    exit 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
    return [format %.2f [expr {double($value) / $::micron}]]
}

# Up to five offenders by name, then the count of the rest.
proc first_few {names} {
    set line [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append line " and [expr {[llength $names] - 5}] more"
    }
    return $line
}

proc judge_none {label offenders} {
    set line "$label: [llength $offenders]"
    if {[llength $offenders] > 0} {
        append line " ([first_few $offenders])"
    }
    judge [expr {[llength $offenders] == 0}] $line
}

# INPUTS
if {![dict exists $spare_level $level]} {
    stop "no spare settings for $level in flow/config/spares.tcl"
}
set reach [dict get $spare_level $level reach]
set crossings [dict get $spare_level $level crossings]
set functions {}
foreach {function master count value} $spare_mix {
    dict set functions $function [list $master $count $value]
}
if {![file exists $database]} {
    stop "missing database $database"
}
if {![file exists $island_table]} {
    stop "missing island table $island_table"
}
if {$eco_list ne "" && ![file exists $eco_list]} {
    stop "missing ECO list $eco_list"
}
say "$level spares: $database"
say "$level island table: $island_table"
if {$eco_list ne ""} {
    say "$level ECO list: $eco_list"
}

# ISLAND TABLE
# Blank lines and lines starting with # are skipped. Every other line must parse.
set table_islands {}
set table_clusters {}
set number 0
set channel [open $island_table]
set real {[-+]?[0-9]+(?:\.[0-9]*)?}
foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    set line [string trimright $line]
    set box "box $real $real $real $real"
    if {[regexp "^island (i\[0-9\]{2}) region (\[a-z\]+) nominal $real $real $box moved ($real)\$" $line -> \
            name region moved]} {
        if {[dict exists $table_islands $name]} {
            judge 0 "island table line $number: island $name listed twice"
            continue
        }
        dict set table_islands $name [list $region $moved]
    } elseif {[regexp "^cluster (\\S+) point ($real) ($real) $box moved ($real)\$" $line -> name x y moved]} {
        if {![dict exists $crossings $name]} {
            judge 0 "island table line $number: cluster $name is not a crossing of $level"
            continue
        }
        if {[dict exists $table_clusters $name]} {
            judge 0 "island table line $number: cluster $name listed twice"
            continue
        }
        dict set table_clusters $name [list $x $y $moved]
    } else {
        judge 0 "island table line $number unreadable: $line"
    }
}
close $channel
if {[dict size $table_islands] == 0} {
    judge 0 "island table lists no island"
}
say "island table: [dict size $table_islands] islands, [dict size $table_clusters] clusters"

# ECO LIST
# A metal-only change names every spare that it takes into use and every pin that it cuts or connects. Names are
# compared without the escapes that the database keeps in bus indices.
proc plain {name} {
    return [string map {\\ {}} $name]
}

set listed {}
set list_cuts {}
set list_connects {}
set cut_nets {}
set connect_nets {}
if {$eco_list ne ""} {
    set number 0
    set channel [open $eco_list]
    foreach line [split [read $channel] "\n"] {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        set line [string trim $line]
        if {[regexp "^spare\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+$real\\s+$real\\s+$real\$" $line -> name master island]} {
            if {[dict exists $listed $name]} {
                judge 0 "ECO list line $number: spare $name listed twice"
                continue
            }
            dict set listed $name [list $master $island]
        } elseif {[regexp {^(cut|connect)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> action name pin net]} {
            set key "[plain $name]/$pin"
            if {$action eq "cut"} {
                if {[dict exists $list_cuts $key]} {
                    judge 0 "ECO list line $number: $key cut twice"
                    continue
                }
                dict set list_cuts $key [plain $net]
                dict set cut_nets [plain $net] 1
            } else {
                if {[dict exists $list_connects $key]} {
                    judge 0 "ECO list line $number: $key connected twice"
                    continue
                }
                dict set list_connects $key [plain $net]
                dict set connect_nets [plain $net] 1
            }
        } else {
            judge 0 "ECO list line $number unreadable: $line"
        }
    }
    close $channel
    if {[dict size $listed] == 0} {
        judge 0 "ECO list names no spare"
    }
    say "ECO list: [dict size $listed] spares, [dict size $list_cuts] cuts, [dict size $list_connects] connections"
}

if {[catch {read_db $database} message]} {
    stop "unreadable database $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "unreadable database $database: no block"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]

# CELLS
# A spare belongs to an island (spare_iNN_<function><k>, spare_iNN_tielo<k>, spare_iNN_tiehi<k>) or to the hold
# cluster of a crossing (spare_h_<crossing>_hold<k>, spare_h_<crossing>_tielo<k>). The longest function that
# leaves only digits names the cell, because function names end in digits too.
proc spare_owner {name} {
    global functions
    if {[regexp {^spare_h_(.+)_(hold|tielo)[0-9]+$} $name -> crossing function]} {
        return [list h_$crossing $function]
    }
    if {![regexp {^spare_(i[0-9]{2})_(.+)$} $name -> owner rest]} {
        return {}
    }
    set found {}
    foreach function [concat [dict keys $functions] tielo tiehi] {
        if {[regexp "^$function\[0-9\]+\$" $rest] &&
                ($found eq "" || [string length $function] > [string length [lindex $found 1]])} {
            set found [list $owner $function]
        }
    }
    return $found
}

set master_facts {}
proc master_facts {master} {
    global master_facts micron
    set name [$master getName]
    if {![dict exists $master_facts $name]} {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        set flavour ""
        regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour
        dict set master_facts $name [list $signal $flavour \
            [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]]
    }
    return [dict get $master_facts $name]
}

set owners {}
set strays {}
set registers {}
set register_kinds {flip-flops 0 latches 0 {clock gates} 0}
set spare_area 0.0
set spare_count 0
set logic_area 0.0
set used_area 0.0
set all_flavours {R 0 L 0 SL 0}
set spare_flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    lassign [master_facts $master] signal flavour area
    if {![regexp {^(FILLER|DECAP)} $master_name]} {
        set used_area [expr {$used_area + $area}]
    }
    if {[$master isBlock]} {
        continue
    }
    if {$master_name ne $tap_master && ![regexp {^(FILLER|DECAP)} $master_name]} {
        set logic_area [expr {$logic_area + $area}]
    }
    set spare [string match spare_* $name]
    if {$signal && $flavour ne ""} {
        dict incr all_flavours $flavour
        if {$spare} {
            dict incr spare_flavours $flavour
        }
    }
    if {$spare} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
        set owner [spare_owner $name]
        if {$owner eq ""} {
            lappend strays $name
        } else {
            dict lappend owners [lindex $owner 0] [list $inst [lindex $owner 1]]
        }
        continue
    }
    if {[$master isSequential]} {
        lappend registers [list $name {*}[centre $inst]]
        if {[string match ICG* $master_name]} {
            dict incr register_kinds {clock gates}
        } elseif {[regexp {^D[HL]L} $master_name]} {
            dict incr register_kinds latches
        } else {
            dict incr register_kinds flip-flops
        }
    }
}
if {[llength $registers] == 0} {
    stop "$level: no registers found in $database"
}

# SPARES IN USE
# Only with an ECO list: a spare is in use when its output is on a net or an input is on a net other than a tie
# net. Without a list every spare counts as left, as in release 1.3.
set in_use {}
if {$eco_list ne ""} {
    dict for {owner cells} $owners {
        foreach cell $cells {
            lassign $cell inst function
            if {$function in {tielo tiehi}} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                set net [$iterm getNet]
                if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
                    continue
                }
                if {[$mterm getIoType] eq "OUTPUT" || ![string match spare_tie_* [$net getName]]} {
                    dict set in_use [$inst getName] $function
                    break
                }
            }
        }
    }
}

# ISLANDS AND CLUSTERS
say ""
say "ISLANDS AND CLUSTERS"
set box_limit [expr {2 * $spare_box}]
set island_centres {}
set hold_buffers {}
set hold_total 0
set usage {}
set expected_owners [lsort [dict keys $table_islands]]
foreach name [dict keys $table_clusters] {
    lappend expected_owners h_$name
}
foreach owner $expected_owners {
    set cluster [string match h_* $owner]
    set label [expr {$cluster ? "cluster [string range $owner 2 end]" : "island $owner"}]
    if {![dict exists $owners $owner]} {
        judge 0 "$label: missing, none of its cells in the database"
        continue
    }
    if {$cluster} {
        set expected [dict create hold [list $spare_hold_master $spare_hold_cluster]]
    } else {
        set expected [dict map {function facts} $functions {lrange $facts 0 1}]
    }

    # Mix by function and master; tie cells are counted apart.
    set counts {}
    set used {}
    set left {}
    set wrong {}
    set ties {}
    set x1 Inf
    set y1 Inf
    set x2 -Inf
    set y2 -Inf
    foreach cell [dict get $owners $owner] {
        lassign $cell inst function
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
        set master_name [[$inst getMaster] getName]
        if {$function in {tielo tiehi}} {
            dict incr ties $function
            set value [expr {$function eq "tielo" ? "low" : "high"}]
            if {$master_name ne [dict get $spare_tie_masters $value]} {
                lappend wrong "[$inst getName] is $master_name"
            }
            if {$cluster && $function ne "tielo"} {
                lappend wrong "[$inst getName] is not of the cluster"
            }
            continue
        }
        if {![dict exists $expected $function]} {
            lappend wrong "[$inst getName] is not of the mix"
            continue
        }
        if {$master_name ne [lindex [dict get $expected $function] 0]} {
            lappend wrong "[$inst getName] is $master_name"
            continue
        }
        dict incr counts $function
        if {[dict exists $in_use [$inst getName]]} {
            dict incr used $function
        } else {
            dict incr left $function
        }
        if {$function eq "hold"} {
            incr hold_total
            if {![dict exists $in_use [$inst getName]]} {
                lappend hold_buffers [centre $inst]
            }
        }
    }
    dict set usage $owner [list $used $left]
    dict for {function facts} $expected {
        lassign $facts master count
        set found [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
        if {$found != $count} {
            lappend wrong "$function $found of $master, $count expected"
        }
    }
    set tie_lows [expr {[dict exists $ties tielo] ? [dict get $ties tielo] : 0}]
    if {$cluster && $tie_lows != 1} {
        lappend wrong "$tie_lows tie-low cells, 1 expected"
    }

    set width [expr {($x2 - $x1) / $micron}]
    set height [expr {($y2 - $y1) / $micron}]
    set centre_x [expr {($x1 + $x2) / 2}]
    set centre_y [expr {($y1 + $y2) / 2}]
    if {$cluster} {
        lassign [dict get $table_clusters [string range $owner 2 end]] point_x point_y moved
        set origin "point $point_x $point_y, moved $moved um"
    } else {
        lassign [dict get $table_islands $owner] region moved
        set origin "$region, moved $moved um"
        dict set island_centres $owner [list $centre_x $centre_y [dict keys $left]]
    }
    set cells [llength [dict get $owners $owner]]
    set tie_text [join [lmap {function count} $ties {string cat "$count $function"}] ", "]
    # A cluster's buffers take the free places nearest its crossing, wherever they lie within the reach.
    set limit [expr {$cluster ? 2 * $spare_hold_reach : $box_limit}]
    judge [expr {[llength $wrong] == 0 && $width <= $limit && $height <= $limit}] \
        [format "%s (%s): %d cells (%s), box %s %s %s %s, %.2f x %.2f um (limit %.1f), centre %s %s%s" $label $origin \
        $cells $tie_text [um $x1] [um $y1] [um $x2] [um $y2] $width $height $limit [um $centre_x] [um $centre_y] \
        [expr {[llength $wrong] ? ", mix: [first_few $wrong]" : ""}]]
}

set unlisted {}
foreach owner [lsort [dict keys $owners]] {
    if {$owner ni $expected_owners} {
        lappend unlisted [expr {[string match h_* $owner] ? "cluster [string range $owner 2 end]" : "island $owner"}]
    }
}
if {[llength $unlisted] > 0} {
    judge 0 "spare groups in the database but not in the island table: [first_few $unlisted]"
}
if {[llength $strays] > 0} {
    judge 0 "spare cells of no island or cluster: [first_few $strays]"
}

# USE BY ISLAND
# Each entry is used/left, tie cells not counted.
if {$eco_list ne ""} {
    say ""
    say "SPARES IN USE"
    set header [format %-16s island]
    foreach function [dict keys $functions] {
        append header [format %7s $function]
    }
    say "$header  (used/left)"
    set total_used {}
    set total_left {}
    foreach owner $expected_owners {
        if {![dict exists $usage $owner]} {
            continue
        }
        lassign [dict get $usage $owner] used left
        set row [format %-16s $owner]
        foreach function [dict keys $functions] {
            if {![dict exists $used $function] && ![dict exists $left $function]} {
                append row [format %7s -]
                continue
            }
            set count_used [expr {[dict exists $used $function] ? [dict get $used $function] : 0}]
            set count_left [expr {[dict exists $left $function] ? [dict get $left $function] : 0}]
            dict incr total_used $function $count_used
            dict incr total_left $function $count_left
            append row [format %7s $count_used/$count_left]
        }
        say $row
    }
    set row [format %-16s total]
    set used_text {}
    foreach function [dict keys $functions] {
        set count_used [expr {[dict exists $total_used $function] ? [dict get $total_used $function] : 0}]
        set count_left [expr {[dict exists $total_left $function] ? [dict get $total_left $function] : 0}]
        append row [format %7s $count_used/$count_left]
        if {$count_used > 0} {
            lappend used_text "$function $count_used"
        }
    }
    say $row
    set sum_used [tcl::mathop::+ 0 {*}[dict values $total_used]]
    set sum_left [tcl::mathop::+ 0 {*}[dict values $total_left]]
    say "spares in use: $sum_used ([join $used_text {, }]), left: $sum_left of [expr {$sum_used + $sum_left}]"

    # The list against the database
    set unnamed {}
    set idle {}
    set list_faults {}
    foreach name [lsort -dictionary [dict keys $in_use]] {
        if {![dict exists $listed $name]} {
            lappend unnamed $name
        }
    }
    foreach name [lsort -dictionary [dict keys $listed]] {
        lassign [dict get $listed $name] master island
        set inst [$block findInst $name]
        set owner [spare_owner $name]
        if {$inst eq "NULL"} {
            lappend list_faults "$name not in the database"
            continue
        }
        if {$owner eq "" || [lindex $owner 1] in {tielo tiehi}} {
            lappend list_faults "$name is no spare of an island or cluster"
            continue
        }
        if {[lindex $owner 0] ni [list $island h_$island]} {
            lappend list_faults "$name is of [lindex $owner 0], listed in $island"
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend list_faults "$name is [[$inst getMaster] getName], listed as $master"
        }
        if {![dict exists $in_use $name]} {
            lappend idle $name
        }
    }
    set listed_pins [lsort -unique [concat [dict keys $list_cuts] [dict keys $list_connects]]]
    set lineless {}
    foreach key $listed_pins {
        regexp {^(.*)/([^/]+)$} $key -> name pin
        set owner [spare_owner $name]
        if {$owner ne "" && [lindex $owner 1] ni {tielo tiehi} && ![dict exists $listed $name]} {
            dict set lineless $name 1
        }
    }
    foreach name [dict keys $lineless] {
        lappend list_faults "$name has cuts or connections but no spare line"
    }

    # Every connection must be in the database and every cut pin off its net, unless connected back to it.
    set unmet {}
    foreach key $listed_pins {
        regexp {^(.*)/([^/]+)$} $key -> name pin
        set inst [$block findInst $name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm eq "NULL"} {
            lappend unmet "$key not in the database"
            continue
        }
        set current [$iterm getNet]
        set current_name [expr {$current eq "NULL" ? "" : [plain [$current getName]]}]
        if {[dict exists $list_connects $key] && $current_name ne [dict get $list_connects $key]} {
            lappend unmet "$key on [expr {$current_name eq {} ? {no net} : $current_name}],\
                connected to [dict get $list_connects $key] in the list"
        } elseif {![dict exists $list_connects $key] && $current_name eq [dict get $list_cuts $key]} {
            lappend unmet "$key still on $current_name, cut in the list"
        }
    }
    judge_none "spares in use that the list does not name" $unnamed
    judge_none "listed spares not in use" $idle
    judge_none "listed spares that differ from the database" $list_faults
    judge_none "list cuts and connections not in the database" $unmet
}

# REACH
# Each register is measured from its centre to the nearest island centre that holds the function. Islands that
# hold the same functions share one search.
say ""
say "REACH"
say [format "registers: %d (%s), spares, macros and partitions left out" [llength $registers] \
    [join [lmap {kind count} $register_kinds {string cat "$count $kind"}] ", "]]
set groups {}
foreach function [dict keys $functions] {
    set holders {}
    dict for {owner facts} $island_centres {
        if {$function in [lindex $facts 2]} {
            lappend holders $owner
        }
    }
    if {[llength $holders] == 0} {
        if {$eco_list eq ""} {
            judge 0 "reach $function: no island holds it"
        } else {
            say "reach $function after the change: none left in any island"
        }
        continue
    }
    dict lappend groups $holders $function
}
dict for {holders group} $groups {
    set worst -1
    foreach register $registers {
        lassign $register name x y
        set nearest Inf
        foreach owner $holders {
            lassign [dict get $island_centres $owner] centre_x centre_y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_owner $owner
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_line [format "farthest register %s at %s %s, %.2f um from island %s" $name [um $x] [um $y] \
                [expr {$nearest / $micron}] $nearest_owner]
        }
    }
    set names [expr {[llength $group] == [dict size $functions] ? "every function" : [join $group { }]}]
    if {$eco_list eq ""} {
        judge [expr {$worst / $micron <= $reach}] "reach of $names ([llength $holders] islands): $worst_line, limit $reach um"
    } else {
        # After a change the reach is what the spares left give. The reach target binds the placement of the
        # islands, which the spare layout meets, so a register beyond it is listed and not judged.
        say [format "reach of %s after the change (%d islands with one left): %s, %s the %s um of the placement" \
            $names [llength $holders] $worst_line [expr {$worst / $micron <= $reach ? "within" : "beyond"}] $reach]
    }
}

# HOLD BUFFERS
# A crossing's point is the median of its registers in x and in y.
say ""
say "HOLD BUFFERS"
proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

proc buffers_within {x y distance} {
    set count 0
    foreach buffer $::hold_buffers {
        lassign $buffer buffer_x buffer_y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $distance} {
            incr count
        }
    }
    return $count
}

set hold_word [expr {$eco_list eq "" ? "spare hold buffers" : "spare hold buffers left"}]
if {$eco_list eq ""} {
    say "spare hold buffers: [llength $hold_buffers] ($spare_hold_master, islands and clusters)"
} else {
    say "spare hold buffers left: [llength $hold_buffers] of $hold_total ($spare_hold_master, islands and clusters)"
}
set hold_reach [expr {$spare_hold_reach * $micron}]
dict for {crossing patterns} $crossings {
    set xs {}
    set ys {}
    foreach register $registers {
        lassign $register name x y
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {[llength $xs] == 0} {
        judge 0 "crossing $crossing: no register matches [join $patterns { }]"
        continue
    }
    set point_x [median $xs]
    set point_y [median $ys]
    set count [buffers_within $point_x $point_y $hold_reach]
    set stage_point [expr {[dict exists $table_clusters $crossing] ?
        "table [lrange [dict get $table_clusters $crossing] 0 1]" : "no cluster in the table"}]
    judge [expr {$count >= $spare_hold_cluster}] [format \
        "crossing %s: %d registers, point %s %s (%s), %d %s within %.1f um, %d needed" $crossing [llength $xs] \
        [um $point_x] [um $point_y] $stage_point $count $hold_word $spare_hold_reach $spare_hold_cluster]
}

set level_reach [expr {$reach * $micron}]
set fewest Inf
foreach register $registers {
    lassign $register name x y
    set count [buffers_within $x $y $level_reach]
    if {$count < $fewest} {
        set fewest $count
        set fewest_line [format "%s at %s %s" $name [um $x] [um $y]]
    }
}
say "$hold_word within $reach um of a register: fewest $fewest, at $fewest_line"

# TIES AND OUTPUTS
# Every input of a spare must sit on a tie net of its own island or cluster with the mix's value, every tie net
# must be driven by one tie cell of that group and reach only its spares, and no spare output may be connected.
# A pin that the ECO list connects may sit on the list's net instead.
say ""
say "TIES AND OUTPUTS"
proc listed_on {pin net} {
    return [expr {[dict exists $::list_connects $pin] && [dict get $::list_connects $pin] eq [plain [$net getName]]}]
}

set floating {}
set floating_used {}
set mistied {}
set connected {}
set tie_faults {}
set open_ties {}
set untouched {}
set tied_inputs 0
set listed_inputs 0
set open_outputs 0
set listed_outputs 0
set removed_ties 0
set tie_nets 0
dict for {owner cells} $owners {
    foreach cell $cells {
        lassign $cell inst function
        if {![$inst isDoNotTouch]} {
            lappend untouched [$inst getName]
        }
        if {$function in {tielo tiehi}} {
            continue
        }
        set word [expr {[lindex [dict get $functions $function] 2] eq "low" ? "lo" : "hi"}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin "[$inst getName]/[$mterm getName]"
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net eq "NULL"} {
                    incr open_outputs
                } elseif {[listed_on $pin $net]} {
                    incr listed_outputs
                } else {
                    lappend connected "$pin on [$net getName]"
                }
            } elseif {$net eq "NULL"} {
                if {[dict exists $in_use [$inst getName]]} {
                    lappend floating_used $pin
                } else {
                    lappend floating $pin
                }
            } elseif {[listed_on $pin $net]} {
                incr listed_inputs
            } elseif {![regexp "^spare_tie_${owner}_$word\[0-9\]+\$" [$net getName]]} {
                lappend mistied "$pin on [$net getName]"
            } else {
                incr tied_inputs
            }
        }
    }
}

foreach net [$block getNets] {
    set net_name [$net getName]
    if {![string match spare_tie_* $net_name]} {
        continue
    }
    if {![$net isDoNotTouch]} {
        lappend untouched $net_name
    }
    if {![regexp {^spare_tie_(i[0-9]{2}|h_.+)_(lo|hi)[0-9]+$} $net_name -> owner word]} {
        lappend tie_faults "$net_name: name of no group"
        continue
    }
    set pin [expr {$word eq "lo" ? "L" : "H"}]
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        set io [[$iterm getMTerm] getIoType]
        if {$io eq "OUTPUT"} {
            lappend drivers "$name/[[$iterm getMTerm] getName]"
        } elseif {[lindex [spare_owner $name] 0] ne $owner && ![listed_on "$name/[[$iterm getMTerm] getName]" $net]} {
            lappend tie_faults "$net_name reaches $name/[[$iterm getMTerm] getName], not a spare of its group"
        } else {
            incr loads
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend tie_faults "$net_name reaches a port"
    }
    if {[llength $drivers] != 1 || ![regexp "^spare_${owner}_tie$word\[0-9\]+/$pin\$" [lindex $drivers 0]]} {
        lappend tie_faults "$net_name driven by [expr {[llength $drivers] ? [join $drivers { }] : {nothing}}]"
    }
    if {$loads > $spare_tie_fanout} {
        lappend tie_faults "$net_name drives $loads spare inputs"
    }
    incr tie_nets
}
set tie_cells 0
dict for {owner cells} $owners {
    foreach cell $cells {
        lassign $cell inst function
        if {$function ni {tielo tiehi}} {
            continue
        }
        incr tie_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                continue
            }
            if {$net eq "NULL"} {
                if {$eco_list ne ""} {
                    lappend open_ties $inst
                }
            } elseif {![string match spare_tie_* [$net getName]] &&
                    ![listed_on "[$inst getName]/[[$iterm getMTerm] getName]" $net]} {
                lappend tie_faults "[$inst getName] drives [$net getName], not a tie net"
            }
        }
    }
}

# A tie cell may be open only where the list cut every load of its net, so that the change removed the net. The
# tie cell spare_G_tieloK drives spare_tie_G_loK.
set unexplained {}
foreach inst $open_ties {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_tie(lo|hi)([0-9]+)$} $name -> owner word index]} {
        lappend unexplained "$name: name of no tie cell"
        continue
    }
    set tie_net spare_tie_${owner}_$word$index
    if {[$block findNet $tie_net] ne "NULL"} {
        lappend unexplained "$name: $tie_net is still in the database"
    } elseif {![dict exists $cut_nets $tie_net]} {
        lappend unexplained "$name: no cut of $tie_net in the list"
    } elseif {[dict exists $connect_nets $tie_net]} {
        lappend unexplained "$name: $tie_net is connected in the list"
    } else {
        incr removed_ties
    }
}

if {$eco_list eq ""} {
    say "spare inputs on their own tie nets: $tied_inputs, spare outputs unconnected: $open_outputs"
    say "tie cells: $tie_cells, tie nets: $tie_nets, at most $spare_tie_fanout inputs each"
    judge_none "spare inputs floating" $floating
    judge_none "spare inputs not on a tie net of their group and value" $mistied
    judge_none "spare outputs connected" $connected
} else {
    say "spare inputs on their own tie nets: $tied_inputs, on the list's nets: $listed_inputs"
    say "spare outputs unconnected: $open_outputs, on the list's nets: $listed_outputs"
    say "tie cells: $tie_cells, $removed_ties of them open where the list removed their net, tie nets: $tie_nets,\
        at most $spare_tie_fanout inputs each"
    judge_none "spare inputs floating, spares left" $floating
    judge_none "spare inputs floating, spares in use" $floating_used
    judge_none "spare inputs neither on a tie net of their group and value nor on the list's net" $mistied
    judge_none "spare outputs connected that the list does not connect" $connected
    judge_none "open tie cells that the list does not explain" $unexplained
}
judge_none "tie net faults" $tie_faults
judge_none "spare cells and tie nets without dont_touch" $untouched

# AREA, UTILIZATION AND LEAKAGE
# Standard cells are counted as in the top's area report, without blocks, taps, fill and decap. Utilization is
# the cell report's: every cell but fill and decap, macros, partitions and taps included, over the core that the
# die and the configured margin leave.
# Spares in use count as working logic, and the figures "without spares" leave out only the spares left.
say ""
say "AREA, UTILIZATION AND LEAKAGE"
set used_count [dict size $in_use]
set used_spare_area 0.0
set used_flavours {R 0 L 0 SL 0}
foreach name [dict keys $in_use] {
    lassign [master_facts [[$block findInst $name] getMaster]] signal flavour area
    set used_spare_area [expr {$used_spare_area + $area}]
    if {$signal && $flavour ne ""} {
        dict incr used_flavours $flavour
    }
}
set left_area [expr {$spare_area - $used_spare_area}]
set spares_word [expr {$eco_list eq "" ? "spares" : "spares left"}]

set functional_area [expr {$logic_area - $left_area}]
set share [expr {100.0 * $left_area / max($functional_area, 1e-9)}]
set share_limit 4.0                    ;# % of the standard cells without spares
if {$eco_list eq ""} {
    say [format "spare cells: %d, %.1f um2" $spare_count $spare_area]
} else {
    say [format "spares left: %d cells, %.1f um2, tie cells included" [expr {$spare_count - $used_count}] $left_area]
    say [format "spares in use: %d cells, %.2f um2, counted as working logic" $used_count $used_spare_area]
}
say [format "standard cells: %.1f um2 with %s, %.1f um2 without" $logic_area $spares_word $functional_area]
judge [expr {$share <= $share_limit}] [format "%s: %.2f%% of the standard cells without %s (%.2f%% with),\
    limit %.1f%%" [expr {$eco_list eq "" ? "spare area" : "spare area left"}] $share $spares_word \
    [expr {100.0 * $left_area / max($logic_area, 1e-9)}] $share_limit]

set die [$block getDieArea]
set core_area [expr {([$die dx] / $micron - 2 * $core_margin) * ([$die dy] / $micron - 2 * $core_margin)}]
say [format "utilization: %.3f with %s, %.3f without (%.1f and %.1f um2 over %.1f um2 of core)" \
    [expr {$used_area / $core_area}] $spares_word [expr {($used_area - $left_area) / $core_area}] $used_area \
    [expr {$used_area - $left_area}] $core_area]

set total [tcl::mathop::+ {*}[dict values $all_flavours]]
set spare_typed [expr {[tcl::mathop::+ {*}[dict values $spare_flavours]] -
    [tcl::mathop::+ {*}[dict values $used_flavours]]}]
set slvt [dict get $all_flavours SL]
set spare_slvt [expr {[dict get $spare_flavours SL] - [dict get $used_flavours SL]}]
say [format "SLVT share: %.2f%% with %s (%d of %d cells), %.2f%% without (%d of %d)" \
    [expr {100.0 * $slvt / max($total, 1)}] $spares_word $slvt $total \
    [expr {100.0 * ($slvt - $spare_slvt) / max($total - $spare_typed, 1)}] \
    [expr {$slvt - $spare_slvt}] [expr {$total - $spare_typed}]]

# Leakage needs no activity, so the session reads no constraints.
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells] != $spare_count} {
    judge 0 "leakage: [llength $spare_cells] of $spare_count spare cells found by name"
} else {
    with_output_to_variable text {report_power -instances $spare_cells -corner tt}
    set leakage 0.0
    set used_leakage 0.0
    set rows 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)\s*$} $line -> internal switching cell_leakage \
                total_power name]} {
            if {[dict exists $in_use $name]} {
                set used_leakage [expr {$used_leakage + $cell_leakage}]
            } else {
                set leakage [expr {$leakage + $cell_leakage}]
            }
            incr rows
        }
    }
    with_output_to_variable text {report_power -corner tt}
    if {$rows != $spare_count || ![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total_leakage] ||
            ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro_leakage]} {
        judge 0 "leakage: $rows of $spare_count spare cells read, or no Total or Macro row in the power report"
    } elseif {$eco_list eq ""} {
        say [format "leakage at TT: %.4f uW in spares, %.1f uW for the level, %.1f uW of it in standard cells\
            (spares %.2f%%)" [expr {$leakage * 1e6}] [expr {$total_leakage * 1e6}] \
            [expr {($total_leakage - $macro_leakage) * 1e6}] \
            [expr {100.0 * $leakage / max($total_leakage - $macro_leakage, 1e-18)}]]
    } else {
        say [format "leakage at TT: %.4f uW in spares left, %.4f uW in spares in use, %.1f uW for the level, %.1f uW\
            of it in standard cells (spares left %.2f%%)" [expr {$leakage * 1e6}] [expr {$used_leakage * 1e6}] \
            [expr {$total_leakage * 1e6}] [expr {($total_leakage - $macro_leakage) * 1e6}] \
            [expr {100.0 * $leakage / max($total_leakage - $macro_leakage, 1e-18)}]]
    }
}

# The partitions' timing views may carry no leakage, so their share of the total is given apart.
if {[info exists block_master]} {
    set partitions [get_cells -quiet [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $block_master ? [$inst getName] : [continue]}
    }]]
    if {[llength $partitions] == 0} {
        stop "$level: no instances of $block_master"
    }
    with_output_to_variable text {report_power -instances $partitions -corner tt}
    set leakage 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+\S+\s*$} $line -> cell_leakage] &&
                [string is double -strict $cell_leakage]} {
            set leakage [expr {$leakage + $cell_leakage}]
        }
    }
    say [format "leakage at TT of the %d partitions, as their timing views give it: %.3f uW" [llength $partitions] \
        [expr {$leakage * 1e6}]]
}

if {$failed} {
    say "SPARE_REPORT FAIL"
    close $report
    exit 1
}
say "SPARE_REPORT PASS"
close $report
exit 0
