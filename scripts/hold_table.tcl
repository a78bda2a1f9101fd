set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database $build_dir/$stage.odb
set work_dir $build_dir/own_checks
set report_dir $build_dir/reports
file mkdir $work_dir $report_dir $build_dir/logs
set_thread_count $threads

source $repo_dir/flow/config/$level.tcl

proc spare_in_use {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_tie_* [$net getName]]} {
            return 1
        }
    }
    return 0
}

if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source $repo_dir/flow/config/${level}_$::env(FLOW_VARIANT).tcl
}

# LIMITS
set limits {hold_buffer_share_pct 7.0 hold_slack_ps 0.0}
# A limits file may only tighten or loosen known limits, so an unknown key fails.
if {[info exists ::env(LIMITS)]} {
    if {![file exists $::env(LIMITS)]} {
        puts "missing limits file $::env(LIMITS)"
        puts "HOLD_TABLE FAIL"
        exit 1
    }
    set channel [open $::env(LIMITS)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([A-Za-z_.]+)\s*=\s*([-+0-9.eE]+)\s*$} $line -> key value]} {
            if {![dict exists $limits $key]} {
                puts "unknown limit $key in $::env(LIMITS)"
                puts "HOLD_TABLE FAIL"
                exit 1
            }
            dict set limits $key $value
        } elseif {![regexp {^\s*(#.*)?$} $line]} {
            puts "unreadable line in $::env(LIMITS): $line"
            puts "HOLD_TABLE FAIL"
            exit 1
        }
    }
    close $channel
}

set modes {func shift}
set corners {ss tt ff}
set stream_fields {in_valid in_data[*] in_sop in_eop in_empty[*] in_timestamp[*] in_l3_offset[*] in_l4_offset[*]
    in_hdr_kind[*]}
set corner_tag {ss SS tt TT ff FF}

if {![file exists $database]} {
    puts "missing database $database"
    puts "HOLD_TABLE FAIL"
    exit 1
}

# TIMING SESSION
# Every mode and corner is timed in a session of its own, so that no corner's libraries or clock latencies
# leak into another's, as sign-off times them. The calling session starts one for each pair.
if {[info exists ::env(HOLD_TABLE_SESSION)]} {
    lassign $::env(HOLD_TABLE_SESSION) mode corner
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    }
    # The macro has a typical view only, which the flow takes for every corner.
    lappend files $lib_dir/fakeregfile_128x64.lib
    if {[info exists block_master]} {
        lappend files [file normalize $::env(PORT_VIEWS)]/${block_master}_$corner.lib
    }
    foreach file $files {
        if {![file exists $file]} {
            puts "SESSION_ERROR no timing library $file"
            exit 1
        }
        read_liberty $file
    }
    read_db $database

    # Every cell that has signal pins must be timed at this corner.
    set unlinked {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
        set has_signal 0
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set has_signal 1
            }
        }
        if {$has_signal && [llength [get_lib_cells -quiet */$master]] == 0} {
            lappend unlinked $master
        }
    }
    if {[llength $unlinked] > 0} {
        puts "SESSION_ERROR no timing model for [join $unlinked { }]"
        exit 1
    }

    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5

    set spef $work_dir/hold_table_${mode}_$corner.spef
    file delete $spef
    if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
        puts "SESSION_ERROR extraction failed: $message"
        exit 1
    }
    write_spef $spef
    if {![file exists $spef]} {
        puts "SESSION_ERROR extraction wrote no parasitics"
        exit 1
    }
    read_spef $spef
    # The port delays count from the register at the mean clock arrival, which the constraints pick as they are
    # read, so they are read once the parasitics are in.
    set ::clock_tree_built 1
    read_sdc $repo_dir/constraints/$level.$mode.sdc

    set slack [sta::worst_slack_cmd min]
    # A slack this large means that no hold check was found.
    if {$slack > 1e-6} {
        puts "SESSION_ERROR no hold check timed"
        exit 1
    }
    set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack_ps [expr {$slack * 1e12}]

    # STREAM INPUTS OF THE TOP
    # The top's budgets at the partitions' stream inputs count from a mean clock arrival that leaves the
    # partitions' registers out, while each partition's timing view counts its own insertion into the hold check
    # at its pins. That is sign-off's open 'tool:' item, and flat timing, which links both netlists and every
    # copy's parasitics, judges these inputs. Here their worst is given apart, and the level is judged on every
    # other endpoint, found among the worst paths.
    if {[info exists block_master]} {
        set stream_pins [get_pins [lmap field $stream_fields {string cat u_port*/ $field}]]
        if {[llength $stream_pins] == 0} {
            puts "SESSION_ERROR no stream input pins of the partitions found"
            exit 1
        }
        set stream_path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack \
            -to $stream_pins] 0]
        if {$stream_path eq ""} {
            puts "SESSION_ERROR no hold check at the stream inputs"
            exit 1
        }
        puts [format "SESSION_STREAM %d %.1f %s" [llength $stream_pins] [get_property $stream_path slack] \
            [get_full_name [get_property $stream_path endpoint]]]
        set stream_names [lmap pin $stream_pins {get_full_name $pin}]
        set limit [expr {[llength $stream_pins] + 2000}]
        set endpoint ""
        foreach path [find_timing_paths -path_delay min -group_path_count $limit -sort_by_slack] {
            set name [get_full_name [get_property $path endpoint]]
            if {$name ni $stream_names} {
                set endpoint $name
                set slack_ps [get_property $path slack]
                break
            }
        }
        if {$endpoint eq ""} {
            puts "SESSION_ERROR no hold check outside the stream inputs among the worst $limit paths"
            exit 1
        }
    }
    puts [format "SESSION_RESULT %s %s %.1f %s" $mode $corner $slack_ps $endpoint]
    file delete $spef
    exit 0
}

# HOLD BUFFER AREA
# The flow's hold repair names each buffer it inserts hold<N>, and later steps keep the name.
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set has_signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set has_signal 1
        }
    }
    # Fillers, decaps and taps have no signal pins and do not count as cell area. Spare cells are left out too,
    # so that the share is that of the working logic, but a spare that a metal-only change took into use (its
    # output on a net other than a tie net) is working logic.
    if {!$has_signal || ([string match spare_* [$inst getName]] && ![spare_in_use $inst])} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0} {
    puts "no standard cells in $database"
    puts "HOLD_TABLE FAIL"
    exit 1
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s %s: %d hold buffers, %.1f um2 of %.1f um2 cell area (%.2f%%)" \
    $level $stage $hold_count $hold_area $cell_area $hold_share]

# SESSIONS
set session_command [expr {[info exists ::env(PNR_RUN)] ? $::env(PNR_RUN) : [list [info nameofexecutable] -exit]}]
set failed 0
set rows {}
foreach mode $modes {
    foreach corner $corners {
        set log $build_dir/logs/hold_table_${mode}_$corner.log
        set ::env(HOLD_TABLE_SESSION) [list $mode $corner]
        set status [catch {exec {*}$session_command [file normalize [info script]] >& $log}]
        unset ::env(HOLD_TABLE_SESSION)
        set output [read [set channel [open $log]]]
        close $channel

        set tag [dict get $corner_tag $corner]
        if {$status == 0 && [regexp -line {^SESSION_RESULT \S+ \S+ (\S+) (.*)$} $output -> slack endpoint]} {
            set verdict PASS
            set note ""
            if {$slack < [dict get $limits hold_slack_ps] || $hold_share >= [dict get $limits hold_buffer_share_pct]} {
                set verdict FAIL
                set failed 1
            }
            puts [format "%s %s %s: worst hold slack %.1f ps (limit %s) at %s, hold buffers %.2f%% of cell area\
                (budget %s%%), %s" $level $mode $tag $slack [dict get $limits hold_slack_ps] $endpoint $hold_share \
                [dict get $limits hold_buffer_share_pct] $verdict]
            if {[regexp -line {^SESSION_STREAM (\S+) (\S+) (.*)$} $output -> stream_count stream_slack stream_endpoint]} {
                puts [format "    %s stream inputs of the partitions judged by flat timing (make flat-timing), not\
                    here: worst %.1f ps at %s with the top's budgets" $stream_count $stream_slack $stream_endpoint]
                set note " (outside the $stream_count stream inputs, which flat timing judges;\
                    [format %.1f $stream_slack] ps at ``$stream_endpoint`` here)"
            } elseif {[info exists block_master]} {
                puts "$level $mode $tag: the stream inputs were not timed apart, FAIL"
                set verdict FAIL
                set failed 1
            }
            lappend rows [list $mode $tag [format %.1f $slack] ``$endpoint``$note $verdict]
        } else {
            set reason "session failed, see $log"
            regexp -line {^SESSION_ERROR (.*)$} $output -> reason
            puts "$level $mode $tag: not timed ($reason), FAIL"
            lappend rows [list $mode $tag "not timed" $reason FAIL]
            set failed 1
        }
    }
}

# HAND-OFF TABLE
set table [list \
    ".. list-table:: Hold of $level at $stage, [format %.1f $cell_area] um2 of cell area" \
    "   :header-rows: 1" \
    "" \
    "   * - Mode" \
    "     - Corner" \
    "     - Worst hold slack (ps)" \
    "     - Hold buffers" \
    "     - Hold-buffer area (um2)" \
    "     - Share of cell area" \
    "     - Worst endpoint" \
    "     - Result"]
foreach row $rows {
    lassign $row mode tag slack endpoint verdict
    lappend table "   * - $mode" "     - $tag" "     - $slack" "     - $hold_count" \
        "     - [format %.1f $hold_area]" "     - [format %.2f%% $hold_share]" "     - $endpoint" "     - $verdict"
}
set channel [open $report_dir/hold_table.rst w]
puts $channel [join $table "\n"]
close $channel
puts [join $table "\n"]

if {$failed} {
    puts "HOLD_TABLE FAIL"
    exit 1
}
puts "HOLD_TABLE PASS"
exit 0
