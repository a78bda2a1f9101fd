set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set top_dir [file normalize [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "$repo_dir/build/dedup_top"}]]
set port_views [file normalize [expr {[info exists ::env(PORT_VIEWS)] ? $::env(PORT_VIEWS) : \
    "$repo_dir/build/dedup_port/views"}]]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database $top_dir/$stage.odb
set spef $top_dir/$stage.spef
set table [file normalize [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : \
    "$repo_dir/runs/r13_partition_clocks.txt"}]]
set reference [expr {[info exists ::env(REFERENCE)] && $::env(REFERENCE) eq "1"}]
file mkdir $top_dir/logs
set_thread_count $threads

set top_module dedup_top
set block_module dedup_port
set clocks {port_clk core_clk ring_clk}
set corners {ss tt ff}
set corner_tag {ss SS tt TT ff FF}

proc fail {message} {
    puts $message
    puts "PARTITION_CLOCKS FAIL"
    exit 1
}

# LIMITS
set limits {later_ps 10}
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

# The macro has a typical view only, which serves every corner.
proc corner_libraries {corner} {
    set tag [dict get $::corner_tag $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    }
    lappend files $::lib_dir/fakeregfile_128x64.lib
    lappend files $::port_views/${::block_module}_$corner.lib
    return $files
}

# INPUTS
# The final stage is always routed, so its parasitics must be there.
set inputs [list $database]
if {$stage eq "6_final"} {
    lappend inputs $spef
}
foreach corner $corners {
    lappend inputs {*}[corner_libraries $corner]
}
if {!$reference} {
    lappend inputs $table
}
set missing {}
foreach file $inputs {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {[llength $missing] > 0} {
    foreach file $missing {
        puts "missing $file"
    }
    fail "$top_module $stage: [llength $missing] inputs missing"
}

# TIMING SESSION
# One corner a session, so that no corner's libraries or latencies reach another's.
if {[info exists ::env(PARTITION_CLOCKS_SESSION)]} {
    set corner $::env(PARTITION_CLOCKS_SESSION)
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
    read_db $database
    set block [ord::get_db_block]

    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $block_module} {
            lappend partitions [$inst getName]
        }
    }
    if {[llength $partitions] == 0} {
        puts "SESSION_ERROR no instance of $block_module in $database"
        exit 1
    }

    set ::clock_tree_built 1
    read_sdc $repo_dir/constraints/$top_module.func.sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5

    # PARASITICS
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[file exists $spef]} {
        read_spef $spef
        puts "SESSION_PARASITICS $spef"
    } elseif {$routed} {
        puts "SESSION_ERROR $database is routed but has no parasitics file $spef"
        exit 1
    } else {
        estimate_parasitics -placement
        puts "SESSION_PARASITICS placement"
    }

    # ARRIVALS
    foreach partition $partitions {
        foreach clock $clocks {
            set pin [get_pins -quiet $partition/$clock]
            if {[llength $pin] != 1} {
                puts "SESSION_ERROR no pin $partition/$clock"
                exit 1
            }
            set arrival [get_property $pin arrival_max_rise]
            set reaching [lmap item [get_property $pin clocks] {get_name $item}]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6 || [llength $reaching] != 1} {
                puts "SESSION_ERROR $partition/$clock has no single clock arrival (clocks: $reaching)"
                exit 1
            }
            puts [format "SESSION_ARRIVAL %s %s %s %.4f" $partition $clock [lindex $reaching 0] $arrival]
        }
    }
    exit 0
}

# SESSIONS
set session_command [expr {[info exists ::env(PNR_RUN)] ? $::env(PNR_RUN) : [list [info nameofexecutable] -exit]}]
set arrivals {}
set port_clock {}
set partitions {}
foreach corner $corners {
    set log $top_dir/logs/partition_clocks_$corner.log
    set ::env(PARTITION_CLOCKS_SESSION) $corner
    set status [catch {exec {*}$session_command [file normalize [info script]] >& $log}]
    unset ::env(PARTITION_CLOCKS_SESSION)
    set output [read [set channel [open $log]]]
    close $channel

    set reason "session failed, see $log"
    regexp -line {^SESSION_ERROR (.*)$} $output -> reason
    if {$status != 0 || ![regexp -line {^SESSION_PARASITICS (.*)$} $output -> parasitics]} {
        fail "$top_module $stage [dict get $corner_tag $corner]: not timed ($reason)"
    }
    set found {}
    foreach {line partition clock reaching arrival} [regexp -all -inline -line \
            {^SESSION_ARRIVAL (\S+) (\S+) (\S+) (\S+)$} $output] {
        dict set arrivals $partition $corner $clock $arrival
        dict set found $partition 1
        if {$clock eq "port_clk"} {
            dict set port_clock $partition $reaching
        }
    }
    if {[llength $partitions] == 0} {
        set partitions [lsort [dict keys $found]]
    }
    if {[lsort [dict keys $found]] ne $partitions} {
        fail "$top_module $stage [dict get $corner_tag $corner]: partitions [dict keys $found], not $partitions"
    }
    foreach partition $partitions {
        foreach clock $clocks {
            if {![dict exists $arrivals $partition $corner $clock]} {
                fail "$top_module $stage [dict get $corner_tag $corner]: no arrival at $partition/$clock in $log"
            }
        }
    }
    set where [expr {$parasitics eq "placement" ? "placement estimates" : "parasitics $parasitics"}]
    puts "$top_module $stage [dict get $corner_tag $corner]: [llength $partitions] partitions, $where"
}

# Offsets are kept to 0.01 ps in both modes, so a layout compared with its own table differs by exactly 0.
set rows {}
foreach partition $partitions {
    foreach corner $corners {
        set values [lmap clock $clocks {format %.2f [dict get $arrivals $partition $corner $clock]}]
        lassign $values port core ring
        set port_raw [dict get $arrivals $partition $corner port_clk]
        lappend values [format %.2f [expr {[dict get $arrivals $partition $corner core_clk] - $port_raw}]] \
            [format %.2f [expr {[dict get $arrivals $partition $corner ring_clk] - $port_raw}]]
        dict set rows "$partition $corner" $values
    }
}

# REFERENCE TABLE
if {$reference} {
    set run [expr {[info exists ::env(LAYOUT_RUN)] ? $::env(LAYOUT_RUN) : ""}]
    set commit [expr {[info exists ::env(LAYOUT_COMMIT)] ? $::env(LAYOUT_COMMIT) : ""}]
    if {$run eq ""} {
        fail "a reference table needs LAYOUT_RUN, the run that made the layout"
    }
    set channel [open $table.new w]
    puts $channel "# Written by scripts/partition_clocks.tcl (REFERENCE=1) from the $top_module $stage layout of run\
        $run[expr {$commit eq "" ? "" : " (commit $commit)"}]"
    puts $channel "# Late rising clock arrivals at the partitions' pins in ps, func constraints, propagated clocks"
    puts $channel "# partition corner port_clk core_clk ring_clk core-port ring-port"
    dict for {key values} $rows {
        puts $channel "$key $values"
    }
    close $channel
    file rename -force $table.new $table
    dict for {key values} $rows {
        lassign $key partition corner
        lassign $values port core ring core_offset ring_offset
        puts [format "%s %s: port_clk %.1f ps, core_clk %.1f ps (%.1f after port_clk), ring_clk %.1f ps (%.1f after\
            port_clk)" $partition [dict get $corner_tag $corner] $port $core $core_offset $ring $ring_offset]
    }
    puts "wrote [dict size $rows] rows to $table"
    puts "PARTITION_CLOCKS PASS"
    exit 0
}

# REFERENCE ROWS
set number {([-+]?[0-9]+(?:\.[0-9]+)?)}
set channel [open $table]
set lines [split [read $channel] "\n"]
close $channel
set label reference
regexp {of run (\S+)} [lindex $lines 0] -> label
set expected {}
foreach line $lines {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp "^(u_port\[0-9\]+) (ss|tt|ff) $number $number $number $number $number\$" [string trim $line] -> \
            partition corner port core ring core_offset ring_offset]} {
        fail "unparsable line in $table: $line"
    }
    if {[dict exists $expected "$partition $corner"]} {
        fail "unparsable table $table: two rows for $partition $corner"
    }
    # The offsets must be those of the arrivals beside them.
    if {abs($core - $port - $core_offset) > 0.011 || abs($ring - $port - $ring_offset) > 0.011} {
        fail "unparsable line in $table, offsets do not match its arrivals: $line"
    }
    dict set expected "$partition $corner" [list $port $core $ring $core_offset $ring_offset]
}
puts "reference: [string trimleft [lindex $lines 0] {# }]"

# COMPARISON
# The partitions' hold padding from port_clk into core_clk and ring_clk was sized for the reference offsets, so an
# offset that grows by more than the limit fails. An earlier arrival only adds hold margin.
set failed 0
set later [dict get $limits later_ps]
dict for {key values} $rows {
    lassign $key partition corner
    set tag [dict get $corner_tag $corner]
    if {![dict exists $expected $key]} {
        puts "$partition $tag: no reference row in $table, FAIL"
        set failed 1
        continue
    }
    set reference_values [dict get $expected $key]
    foreach clock $clocks index {0 1 2} {
        set arrival [lindex $values $index]
        set was [lindex $reference_values $index]
        set line [format "%s %s %s: %.1f ps, %s %.1f ps, %+.1f ps" $partition $tag $clock $arrival $label $was \
            [expr {$arrival - $was}]]
        if {$clock eq "port_clk"} {
            append line " ([dict get $port_clock $partition])"
        } else {
            set offset [lindex $values [expr {$index + 2}]]
            set was_offset [lindex $reference_values [expr {$index + 2}]]
            set difference [expr {$offset - $was_offset}]
            set verdict [expr {$difference > $later ? "FAIL" : "PASS"}]
            if {$verdict eq "FAIL"} {
                set failed 1
            }
            append line [format "; %.1f ps after port_clk, %s %.1f ps, %+.1f ps (limit %+.1f), %s" $offset $label \
                $was_offset $difference $later $verdict]
        }
        puts $line
    }
}
foreach key [dict keys $expected] {
    if {![dict exists $rows $key]} {
        puts "[lindex $key 0] [dict get $corner_tag [lindex $key 1]]: in $table but not on this layout, FAIL"
        set failed 1
    }
}

if {$failed} {
    puts "PARTITION_CLOCKS FAIL"
    exit 1
}
puts "PARTITION_CLOCKS PASS"
exit 0
