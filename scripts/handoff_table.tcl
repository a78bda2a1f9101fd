set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set build [file normalize [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$repo_dir/build"}]]
set work_dir $build/handoff/table
file mkdir $work_dir
set_thread_count $threads

set top_module dedup_top
set block_module dedup_port
set modes {func shift}
set corners {ss tt ff}
set corner_tag {ss SS tt TT ff FF}
set stream_fields {in_valid in_data[*] in_sop in_eop in_empty[*] in_timestamp[*] in_l3_offset[*] in_l4_offset[*]
    in_hdr_kind[*]}

proc spare_in_use {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_tie_* [$net getName]]} {
            return 1
        }
    }
    return 0
}

proc fail {message} {
    puts $message
    puts "HANDOFF_TABLE FAIL"
    exit 1
}

# LIMITS
set limits {hold_buffer_share_pct 7.0 hold_slack_ps 0.0}
# A limits file may only tighten or loosen known limits, so an unknown key fails.
if {[info exists ::env(LIMITS)]} {
    if {![file exists $::env(LIMITS)]} {
        fail "missing limits file $::env(LIMITS)"
    }
    set channel [open $::env(LIMITS)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([A-Za-z_.]+)\s*=\s*([-+0-9.eE]+)\s*$} $line -> key value]} {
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

proc read_corner_libraries {corner {block_lib ""}} {
    global lib_dir corner_tag
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    }
    # The macro has a typical view only, which serves every corner.
    lappend files $lib_dir/fakeregfile_128x64.lib
    if {$block_lib ne ""} {
        lappend files $block_lib
    }
    foreach file $files {
        if {![file exists $file]} {
            puts "SESSION_ERROR no timing library $file"
            exit 1
        }
        read_liberty $file
    }
}

proc report_annotation {} {
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated] ||
            ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
        puts "SESSION_ERROR parasitic annotation not reported"
        exit 1
    }
    puts "SESSION_ANNOTATION $unannotated $partial"
}

proc worst_hold {args} {
    set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack {*}$args] 0]
    if {$path eq ""} {
        return {}
    }
    list [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]]
}

# LEVEL SESSION
# One level alone, from its final database and the parasitics that the final stage extracted. Each mode and corner
# has a session of its own, as sign-off times them.
if {[info exists ::env(HANDOFF_SESSION)] && [lindex $::env(HANDOFF_SESSION) 0] eq "level"} {
    lassign $::env(HANDOFF_SESSION) kind level mode corner
    set level_dir $build/$level
    set block_lib {}
    if {$level eq $top_module} {
        set block_lib $build/$block_module/views/${block_module}_$corner.lib
    }
    read_corner_libraries $corner $block_lib
    read_db $level_dir/6_final.odb
    set block [ord::get_db_block]

    # Every cell that has signal pins must be timed at this corner.
    set unlinked {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        set signal_pins [lsearch -all -inline -not -regexp \
            [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {$mterm getSigType}] {POWER|GROUND}]
        if {[llength $signal_pins] > 0 && [llength [get_lib_cells -quiet */$master]] == 0} {
            lappend unlinked $master
        }
    }
    if {[llength $unlinked] > 0} {
        puts "SESSION_ERROR no timing model for [join $unlinked { }]"
        exit 1
    }

    # CELL AREA AND DELAY CELLS
    # Cell area counts every standard cell with signal pins. Fillers, decaps and taps have none, and the macros and
    # partitions are blocks. Hold repair names each buffer it inserts hold<N>, and later repairs keep the name when
    # they resize one; the HB delay cells that other repairs placed under their own names are counted apart.
    set micron [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set counts {hold 0 delay 0}
    set areas {hold 0.0 delay 0.0}
    set partitions 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[$master getName] eq $block_module} {
                incr partitions
            }
            continue
        }
        if {[lsearch -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}] < 0} {
            continue
        }
        # Spare cells (release 1.3) lie on no path, and their hold-repair buffers are no repair. A spare that a
        # metal-only change took into use (its output on a net other than a tie net) is working logic.
        if {[string match spare_* [$inst getName]] && ![spare_in_use $inst]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
        set cell_area [expr {$cell_area + $area}]
        set group {}
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            set group hold
        } elseif {[regexp {^HB[0-9]} [$master getName]]} {
            set group delay
        }
        if {$group ne ""} {
            dict incr counts $group
            dict set areas $group [expr {[dict get $areas $group] + $area}]
        }
    }
    puts [format "SESSION_CELLS %.3f %d %.3f %d %.3f %d" $cell_area [dict get $counts hold] [dict get $areas hold] \
        [dict get $counts delay] [dict get $areas delay] $partitions]

    # TIMING
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    read_spef $level_dir/6_final.spef
    # The port delays count from the register at the mean clock arrival, which the constraints pick as they are
    # read, so they are read once the parasitics are in.
    set ::clock_tree_built 1
    read_sdc $repo_dir/constraints/$level.$mode.sdc
    report_annotation

    set worst [worst_hold]
    if {$worst eq "" || [lindex $worst 0] > 1e6} {
        puts "SESSION_ERROR no hold check timed"
        exit 1
    }
    puts [format "SESSION_WORST %.1f %s" {*}$worst]

    # The top's hold at the partitions' stream inputs is read against the ideal clock edge (see the table's notes),
    # so the worst there and the worst of every other endpoint are given apart. The other endpoints are found
    # among the worst paths of each group; a group that returns only stream inputs cannot show them.
    if {$level eq $top_module} {
        set stream_pins [get_pins [lmap field $stream_fields {string cat u_port*/ $field}]]
        puts "SESSION_STREAM_PINS [llength $stream_pins]"
        set stream [worst_hold -to $stream_pins]
        if {$stream eq ""} {
            puts "SESSION_ERROR no hold check at the stream inputs"
            exit 1
        }
        puts [format "SESSION_STREAM %.1f %s" {*}$stream]
        set stream_names [lmap pin $stream_pins {get_full_name $pin}]
        set limit [expr {[llength $stream_pins] + 2000}]
        set other {}
        foreach path [find_timing_paths -path_delay min -group_path_count $limit -sort_by_slack] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {$endpoint ni $stream_names} {
                set other [list [get_property $path slack] $endpoint]
                break
            }
        }
        if {$other eq ""} {
            puts "SESSION_ERROR no hold check outside the stream inputs among the worst $limit paths"
            exit 1
        }
        puts [format "SESSION_OTHER %.1f %s" {*}$other]
    }
    exit 0
}

# FLAT SESSION
# Both final netlists, with the top's parasitics and each partition copy's own. The port budgets then count from
# the mean clock arrival over every register of the hierarchy.
if {[info exists ::env(HANDOFF_SESSION)] && [lindex $::env(HANDOFF_SESSION) 0] eq "flat"} {
    lassign $::env(HANDOFF_SESSION) kind mode corner
    set lef_dir $platform_dir/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeregfile_128x64.lef
    read_corner_libraries $corner
    read_verilog $build/$top_module/6_final.v
    read_verilog $build/$block_module/6_final.v
    link_design -hier $top_module

    # Linking makes a module of its own for every copy after the first (dedup_port_u_port1 and so on), so the
    # copies are found by that name as well. A search by dedup_port alone finds only u_port0.
    set partitions {}
    set iterator [[sta::top_instance] child_iterator]
    while {[$iterator has_next]} {
        set instance [$iterator next]
        if {[regexp "^${block_module}(_\\w+)?\$" [get_property $instance ref_name]]} {
            lappend partitions [get_full_name $instance]
        }
    }
    $iterator finish
    puts "SESSION_PARTITIONS [llength $partitions]"

    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    read_spef $build/$top_module/6_final.spef
    foreach partition $partitions {
        read_spef -path $partition $build/$block_module/6_final.spef
    }
    # The port delays count from the register at the mean clock arrival, which the constraints pick as they are
    # read, so they are read once the parasitics are in.
    set ::clock_tree_built 1
    read_sdc $repo_dir/constraints/$top_module.$mode.sdc

    # PARTITION CROSSINGS
    # The top's constraints name only its own crossings. Inside each partition the crossings between its port clock
    # and the core and ring clocks take the exceptions of the partition's functional constraints, since they would
    # otherwise be timed as synchronous paths between unrelated edges. In shift every clock is timed together.
    if {$mode eq "func"} {
        set core_clock [get_clocks core_clk]
        set ring_clock [get_clocks ring_clk]
        set core_period [get_property $core_clock period]
        foreach port_clock [get_clocks port*_clk] {
            set port_period [get_property $port_clock period]
            set_max_delay $core_period -ignore_clock_latency -from $port_clock -to $core_clock
            set_max_delay $core_period -ignore_clock_latency -from $core_clock -to $port_clock
            set_max_delay $port_period -ignore_clock_latency -from $ring_clock -to $port_clock
            set_max_delay $port_period -ignore_clock_latency -from $port_clock -to $ring_clock
            foreach {from to} [list $port_clock $core_clock $core_clock $port_clock $ring_clock $port_clock \
                    $port_clock $ring_clock] {
                set_false_path -hold -from $from -to $to
            }
        }
    }

    report_annotation

    set worst [worst_hold]
    if {$worst eq "" || [lindex $worst 0] > 1e6} {
        puts "SESSION_ERROR no hold check timed"
        exit 1
    }
    puts [format "SESSION_WORST %.1f %s" {*}$worst]

    set stream_pins [get_pins [lmap field $stream_fields {string cat u_port*/ $field}]]
    puts "SESSION_STREAM_PINS [llength $stream_pins]"
    set stream [worst_hold -through $stream_pins]
    if {$stream eq ""} {
        puts "SESSION_ERROR no hold check through the stream inputs"
        exit 1
    }
    puts [format "SESSION_STREAM %.1f %s" {*}$stream]
    exit 0
}

# FINAL FILES
set levels [expr {[info exists ::env(HANDOFF_LEVELS)] ? $::env(HANDOFF_LEVELS) : "$block_module $top_module flat"}]
set needed {}
foreach level $levels {
    if {$level eq "flat"} {
        foreach module [list $top_module $block_module] {
            lappend needed $build/$module/6_final.v $build/$module/6_final.spef
        }
    } elseif {$level in [list $block_module $top_module]} {
        lappend needed $build/$level/6_final.odb $build/$level/6_final.spef
        if {$level eq $top_module} {
            foreach corner $corners {
                lappend needed $build/$block_module/views/${block_module}_$corner.lib
            }
        }
    } else {
        fail "unknown level $level in HANDOFF_LEVELS"
    }
}
foreach file [lsort -unique $needed] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}
if {"flat" in $levels && ($top_module ni $levels || $block_module ni $levels)} {
    fail "the flat rows take their cell counts from both levels, so HANDOFF_LEVELS must name both"
}

# SESSIONS
set session_command [expr {[info exists ::env(PNR_RUN)] ? $::env(PNR_RUN) : [list [info nameofexecutable] -exit]}]
proc run_session {name session} {
    global session_command work_dir
    set log $work_dir/$name.log
    set ::env(HANDOFF_SESSION) $session
    set status [catch {exec {*}$session_command [file normalize [info script]] >& $log}]
    unset ::env(HANDOFF_SESSION)
    set channel [open $log]
    set output [read $channel]
    close $channel
    if {$status != 0} {
        set reason "session failed"
        regexp -line {^SESSION_ERROR (.*)$} $output -> reason
        fail "$name: $reason (see $log)"
    }
    # Every result line must parse, and each kind may appear once.
    set results {}
    foreach line [split $output "\n"] {
        if {![string match SESSION_* $line]} {
            continue
        }
        if {[regexp {^SESSION_(WORST|STREAM|OTHER) (-?[0-9.]+) (\S+)$} $line -> key slack endpoint]} {
            set value [list $slack $endpoint]
        } elseif {[regexp {^SESSION_CELLS ([0-9.]+) ([0-9]+) ([0-9.]+) ([0-9]+) ([0-9.]+) ([0-9]+)$} $line -> \
                cell_area hold_count hold_area delay_count delay_area partitions]} {
            set key CELLS
            set value [list $cell_area $hold_count $hold_area $delay_count $delay_area $partitions]
        } elseif {[regexp {^SESSION_(STREAM_PINS|PARTITIONS) ([0-9]+)$} $line -> key count]} {
            set value $count
        } elseif {[regexp {^SESSION_ANNOTATION ([0-9]+) ([0-9]+)$} $line -> unannotated partial]} {
            set key ANNOTATION
            set value [list $unannotated $partial]
        } else {
            fail "$name: unparsed line in $log: $line"
        }
        if {[dict exists $results $key]} {
            fail "$name: SESSION_$key given twice in $log"
        }
        dict set results $key $value
    }
    return $results
}

proc need {results name keys} {
    foreach key $keys {
        if {![dict exists $results $key]} {
            fail "$name: no SESSION_$key line in its log"
        }
    }
}

set rows {}
foreach level $levels {
    foreach mode $modes {
        foreach corner $corners {
            if {$level eq "flat"} {
                set name flat_${mode}_$corner
                set results [run_session $name [list flat $mode $corner]]
                need $results $name {PARTITIONS ANNOTATION WORST STREAM_PINS STREAM}
            } else {
                set name ${level}_${mode}_$corner
                set results [run_session $name [list level $level $mode $corner]]
                need $results $name {CELLS ANNOTATION WORST}
                if {$level eq $top_module} {
                    need $results $name {STREAM_PINS STREAM OTHER}
                }
                # One layout serves every mode and corner, so each session must count the same cells.
                if {[dict exists $rows $level cells] && [dict get $rows $level cells] ne [dict get $results CELLS]} {
                    fail "$name: cell counts differ between sessions of $level"
                }
                dict set rows $level cells [dict get $results CELLS]
            }
            dict set rows $level $mode $corner $results
            puts "$name: [dict remove $results CELLS]"
        }
    }
}

# HOLD BUFFERS
# The flat figures are the top's own plus those of every partition copy.
set cells {}
foreach level $levels {
    if {$level ne "flat"} {
        lassign [dict get $rows $level cells] cell_area hold_count hold_area delay_count delay_area partitions
        dict set cells $level [dict create cell_area $cell_area hold_count $hold_count hold_area $hold_area \
            delay_count $delay_count delay_area $delay_area partitions $partitions]
    }
}
if {"flat" in $levels} {
    set copies [dict get $cells $top_module partitions]
    if {$copies == 0} {
        fail "no $block_module instance in the database of $top_module"
    }
    set flat {}
    foreach key {cell_area hold_count hold_area delay_count delay_area} {
        dict set flat $key [expr {[dict get $cells $top_module $key] + $copies * [dict get $cells $block_module $key]}]
    }
    dict set flat partitions $copies
    dict set cells flat $flat

    # Every copy must carry the partition's parasitics. The drivers left without them flat must be exactly the
    # top's own and those of each copy (the full adders' CON pins, which drive no wire).
    foreach mode $modes {
        foreach corner $corners {
            set results [dict get $rows flat $mode $corner]
            if {[dict get $results PARTITIONS] != $copies} {
                fail "flat_${mode}_$corner: [dict get $results PARTITIONS] partitions linked, $copies placed"
            }
            set expected {}
            foreach index {0 1} {
                lappend expected [expr {[lindex [dict get $rows $top_module $mode $corner ANNOTATION] $index] +
                    $copies * [lindex [dict get $rows $block_module $mode $corner ANNOTATION] $index]}]
            }
            if {[dict get $results ANNOTATION] ne $expected} {
                fail "flat_${mode}_$corner: drivers without parasitics [dict get $results ANNOTATION] (unannotated,\
                    partial), expected $expected from the levels alone"
            }
        }
    }
    dict set cells flat unannotated [lindex [dict get $rows flat func ss ANNOTATION] 0]
}
dict for {level figures} $cells {
    dict set cells $level hold_share [expr {100.0 * [dict get $figures hold_area] / [dict get $figures cell_area]}]
    dict set cells $level delay_share [expr {100.0 * ([dict get $figures hold_area] + [dict get $figures delay_area]) /
        [dict get $figures cell_area]}]
}

# VERDICTS
# The top alone is judged outside the partitions' stream inputs when the flat rows judge those.
set failed 0
set misses {}
foreach level $levels {
    set share [dict get $cells $level hold_share]
    foreach mode $modes {
        foreach corner $corners {
            set results [dict get $rows $level $mode $corner]
            set judged [lindex [dict get $results WORST] 0]
            if {$level eq $top_module && "flat" in $levels} {
                set judged [lindex [dict get $results OTHER] 0]
            }
            set verdict met
            if {$judged < [dict get $limits hold_slack_ps] || $share >= [dict get $limits hold_buffer_share_pct]} {
                set verdict missed
                set failed 1
                lappend misses "$level $mode [dict get $corner_tag $corner]"
            }
            dict set rows $level $mode $corner verdict $verdict
            puts [format "%s %s %s: hold %.1f ps (limit %s), hold buffers %.2f%% (budget %s%%), %s" $level $mode \
                [dict get $corner_tag $corner] $judged [dict get $limits hold_slack_ps] $share \
                [dict get $limits hold_buffer_share_pct] [expr {$verdict eq "met" ? "PASS" : "FAIL"}]]
        }
    }
}

# TABLE
proc ps {value} {
    format %+.1f $value
}
proc count {value} {
    set text [format %d $value]
    while {[regsub {^(-?[0-9]+)([0-9]{3})} $text {\1,\2} text]} {}
    return $text
}
proc area {value} {
    set text [format %.1f $value]
    while {[regsub {^(-?[0-9]+)([0-9]{3})} $text {\1,\2} text]} {}
    return $text
}
proc share {value} {
    format %.2f%% $value
}
proc pin {name} {
    return "``$name``"
}
proc list_table {header rows} {
    set lines [list ".. list-table::" "   :header-rows: 1" ""]
    foreach row [linsert $rows 0 $header] {
        lappend lines "   * - [lindex $row 0]"
        foreach cell [lrange $row 1 end] {
            lappend lines "     - $cell"
        }
    }
    lappend lines ""
    return $lines
}
proc paragraph {text {width 110}} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > $width} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    join $lines "\n"
}
proc heading {title mark} {
    list $title [string repeat $mark [string length $title]] ""
}

set head_commit [expr {[info exists ::env(HEAD_COMMIT)] ? $::env(HEAD_COMMIT) : "unknown"}]
set run [expr {[info exists ::env(LAYOUT_RUN)] ? $::env(LAYOUT_RUN) : "unknown"}]
set layout_commit [expr {[info exists ::env(LAYOUT_COMMIT)] ? $::env(LAYOUT_COMMIT) : "unknown"}]
set hold_limit [dict get $limits hold_slack_ps]
set budget [dict get $limits hold_buffer_share_pct]

set text [heading "Hold hand-off" =]
lappend text [paragraph "Generated by ``make handoff-table`` (``scripts/handoff_table.tcl``) at commit\
    $head_commit from the layouts of run $run (commit $layout_commit). Every run rewrites this file, so it is not\
    edited by hand."] ""
lappend text [paragraph "Each level is timed alone from its final database after the ECO stage, with the\
    parasitics that the final stage extracted (``6_final.spef``), in one session per mode and corner. The flat\
    rows link both final netlists, read the top's parasitics and the partition's into each of its copies, and take\
    the port budgets from the mean clock arrival over every register of the hierarchy. A row is met when its worst\
    hold slack is at least $hold_limit ps and the level's hold buffers take less than $budget% of its cell area."] ""

lappend text {*}[heading "Hold buffers" -]
lappend text [paragraph "A hold buffer is a cell that hold repair inserted. Hold repair names each one\
    ``hold<N>``, and the name stays when a later repair resizes the cell, so hold buffers are counted by that name\
    whatever their master. Delay cells (HB1 to HB4) that other repairs placed keep those repairs' names (rebuffer,\
    load_slew, fanout, max_length) and do not count. They are given beside the budget to show that it holds either\
    way. One layout serves every mode and corner, so a level has the same count in each of its rows. Cell area is\
    that of every standard cell with signal pins, without fillers, decaps, taps, macros, partitions and the spare\
    cells that no change has taken into use."] ""
set table_rows {}
foreach level $levels {
    set figures [dict get $cells $level]
    set label [expr {$level eq "flat" ? "flat, top and [dict get $figures partitions] partitions" : [pin $level]}]
    lappend table_rows [list $label [area [dict get $figures cell_area]] [count [dict get $figures hold_count]] \
        [area [dict get $figures hold_area]] [share [dict get $figures hold_share]] \
        "[count [dict get $figures delay_count]] ([area [dict get $figures delay_area]] um2)" \
        [share [dict get $figures delay_share]]]
}
lappend text {*}[list_table {Level "Cell area (um2)" "Hold buffers" "Hold-buffer area (um2)" Share \
    "Other delay cells" "Share with them"} $table_rows]

proc mode_rows {level} {
    global rows cells modes corners corner_tag
    set figures [dict get $cells $level]
    set table_rows {}
    foreach mode $modes {
        foreach corner $corners {
            set results [dict get $rows $level $mode $corner]
            lassign [dict get $results WORST] slack endpoint
            lappend table_rows [list $mode [dict get $corner_tag $corner] [count [dict get $figures hold_count]] \
                [area [dict get $figures hold_area]] [share [dict get $figures hold_share]] [ps $slack] \
                [pin $endpoint] \
                [dict get $results verdict]]
        }
    }
    list_table {Mode Corner "Hold buffers" "Area (um2)" Share "Worst hold (ps)" Endpoint Result} $table_rows
}

foreach level $levels {
    if {$level eq "flat"} {
        continue
    }
    lappend text {*}[heading "[pin $level] alone" -]
    lappend text {*}[mode_rows $level]
    if {$level eq $top_module && "flat" in $levels} {
        set stream_count [count [dict get $rows $level func ss STREAM_PINS]]
        lappend text [paragraph "The top alone is met or missed on its own endpoints, because hold at the\
            partitions' $stream_count stream inputs is judged flat (below). Its worst outside those inputs:"] ""
        set table_rows {}
        foreach mode $modes {
            foreach corner $corners {
                set results [dict get $rows $level $mode $corner]
                lassign [dict get $results OTHER] slack endpoint
                lappend table_rows [list $mode [dict get $corner_tag $corner] [ps $slack] [pin $endpoint]]
            }
        }
        lappend text {*}[list_table {Mode Corner "Worst hold (ps)" Endpoint} $table_rows]
    }
}

if {"flat" in $levels} {
    set alone [dict get $rows $top_module]
    set flat [dict get $rows flat]
    set stream_count [count [dict get $flat func ss STREAM_PINS]]
    lappend text {*}[heading "Flat across the hierarchy" -]
    lappend text {*}[mode_rows flat]
    lappend text [paragraph "The [count [dict get $cells flat unannotated]] drivers left without parasitics are\
        the full adders' CON pins, which drive nothing, exactly as many as in the levels alone."] ""
    lappend text [paragraph "The top alone and the flat hierarchy differ at the partitions' $stream_count stream\
        inputs. The port budgets count from the mean clock arrival at the registers, and at the top the sign-off\
        helper that finds it leaves the hardened partitions' registers out, so the top's stream budgets count from\
        the ideal clock edge. Each partition's timing view, however, counts its own clock insertion into the hold\
        check at its pins. The top alone therefore reads [ps [lindex [dict get $alone func ss STREAM] 0]] ps at SS\
        there, which is not a real violation and which the flow does not repair. Flat timing counts from the mean\
        over every register of the hierarchy and times the partitions' own input paths."] ""
    set table_rows {}
    foreach mode $modes {
        foreach corner $corners {
            lassign [dict get $flat $mode $corner STREAM] slack endpoint
            lappend table_rows [list $mode [dict get $corner_tag $corner] \
                [ps [lindex [dict get $alone $mode $corner STREAM] 0]] [ps $slack] [pin $endpoint]]
        }
    }
    lappend text {*}[list_table {Mode Corner "Top alone (ps)" "Flat, through the inputs (ps)" "Flat endpoint"} \
        $table_rows]
}

lappend text {*}[heading Result -]
if {$failed} {
    lappend text "Missed: [join $misses {, }]." ""
} else {
    lappend text "Every row is met." ""
}

set table_file [file normalize [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "$work_dir/hold_handoff.rst"}]]
file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts -nonewline $channel [join $text "\n"]
close $channel
puts "table written to $table_file"

if {$failed} {
    puts "HANDOFF_TABLE FAIL"
    exit 1
}
puts "HANDOFF_TABLE PASS"
exit 0

