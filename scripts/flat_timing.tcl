set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set top_dir [file normalize [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "$repo_dir/build/dedup_top"}]]
set port_dir [file normalize [expr {[info exists ::env(PORT_DIR)] ? $::env(PORT_DIR) : "$repo_dir/build/dedup_port"}]]
set report_dir $top_dir/reports
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set prefix [expr {$stage eq "6_final" ? "flat_timing" : "flat_timing_$stage"}]   ;# reports and logs
file mkdir $report_dir $top_dir/logs
set_thread_count $threads

set top_module dedup_top
set block_module dedup_port

# LIMITS
set limits {setup_slack_ps 0.0 hold_slack_ps 0.0 core_skew_ps 120}
# A limits file may only tighten or loosen known limits, so an unknown key fails.
if {[info exists ::env(LIMITS)]} {
    if {![file exists $::env(LIMITS)]} {
        puts "missing limits file $::env(LIMITS)"
        puts "FLAT_TIMING FAIL"
        exit 1
    }
    set channel [open $::env(LIMITS)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([A-Za-z_.]+)\s*=\s*([-+0-9.eE]+)\s*$} $line -> key value]} {
            if {![dict exists $limits $key]} {
                puts "unknown limit $key in $::env(LIMITS)"
                puts "FLAT_TIMING FAIL"
                exit 1
            }
            dict set limits $key $value
        } elseif {![regexp {^\s*(#.*)?$} $line]} {
            puts "unreadable line in $::env(LIMITS): $line"
            puts "FLAT_TIMING FAIL"
            exit 1
        }
    }
    close $channel
}

set modes {func shift}
set corners {ss tt ff}
set corner_tag {ss SS tt TT ff FF}

# The macro has a typical view only, which serves every corner.
proc corner_libraries {tag} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    }
    lappend files $::lib_dir/fakeregfile_128x64.lib
    return $files
}

# FINAL FILES
# Each level's final netlist and parasitics are timed together. The top must have reached its final stage, unless
# STAGE names an earlier database of the top, whose netlist is written from it (TOP STAGE below). The partition
# always keeps its final netlist and parasitics.
set missing {}
if {$stage eq "6_final"} {
    set top_netlist $top_dir/6_final.v
    set top_spef $top_dir/6_final.spef
    set inputs [list $top_dir/6_final.odb $top_dir/6_final.v $top_dir/6_final.spef]
} else {
    set work_dir $top_dir/own_checks
    file mkdir $work_dir
    set top_netlist $work_dir/flat_timing_$stage.v
    set top_spef $top_dir/$stage.spef
    if {![file exists $top_spef]} {
        set top_spef $work_dir/flat_timing_$stage.spef
    }
    set inputs [list $top_dir/$stage.odb]
}
lappend inputs $port_dir/6_final.v $port_dir/6_final.spef
foreach corner $corners {
    lappend inputs {*}[corner_libraries [dict get $corner_tag $corner]]
}
foreach file $inputs {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {[llength $missing] > 0} {
    foreach file $missing {
        puts "missing $file"
    }
    if {$stage eq "6_final" && ![file exists $top_dir/6_final.odb]} {
        puts "$top_module has no final database yet, so the hierarchy cannot be timed flat"
    }
    puts "FLAT_TIMING FAIL"
    exit 1
}

# TOP STAGE
# Before routing the top's netlist is written from its database, with the placement estimates of its nets as
# parasitics. The timing sessions link the partition's netlist under the top's, so they cannot read the database,
# which holds the partition as an abstract, and cannot estimate without placement. The estimates are therefore
# written as SPEF here, in a session of their own. The layers' resistance and capacitance are the same at every
# corner, so one file serves all sessions. A routed stage is timed on its own extracted SPEF instead.
if {[info exists ::env(FLAT_TIMING_PREPARE)]} {
    foreach file [corner_libraries SS] {
        read_liberty $file
    }
    read_db $top_dir/$stage.odb
    set block [ord::get_db_block]
    write_verilog $top_netlist
    if {![file exists $top_spef]} {
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                puts "SESSION_ERROR $top_dir/$stage.odb is routed but has no parasitics file $top_dir/$stage.spef"
                exit 1
            }
        }
        # No constraints are read here. The estimator skips nets that the constraints hold constant, which would
        # leave scan_en's tree without parasitics in shift, and it prices the clock nets the same without them.
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement -spef_file $top_spef
    }
    if {![file exists $top_netlist] || ![file exists $top_spef]} {
        puts "SESSION_ERROR no netlist or parasitics written from $top_dir/$stage.odb"
        exit 1
    }
    exit 0
}

# TIMING SESSION
# Each mode and corner is timed in a session of its own, so that clock latencies of one corner never mix with
# another's. The calling session starts one for each pair.
if {[info exists ::env(FLAT_TIMING_SESSION)]} {
    lassign $::env(FLAT_TIMING_SESSION) mode corner
    set tag [dict get $corner_tag $corner]

    set lef_dir $platform_dir/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeregfile_128x64.lef
    foreach file [corner_libraries $tag] {
        read_liberty $file
    }

    # The partition's module comes from its own netlist, so no abstract of it is read.
    read_verilog $top_netlist
    read_verilog $port_dir/6_final.v
    link_design -hier $top_module

    # PARTITION COPIES
    # The copies are named from the top's netlist. Linking gives every copy but the first a module of its own
    # (dedup_port_u_port1 and so on), so a search by module name finds only u_port0.
    set channel [open $top_netlist]
    set partitions [lsort [lmap {line name} [regexp -all -inline -line \
        "^\\s*$block_module\\s+(\\S+)\\s*\\(" [read $channel]] {set name}]]
    close $channel
    if {[llength $partitions] == 0} {
        puts "SESSION_ERROR no instance of $block_module in $top_module"
        exit 1
    }
    foreach partition $partitions {
        set cell [get_cells -quiet $partition]
        if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
            puts "SESSION_ERROR $partition of the top's netlist is not linked to the netlist of $block_module"
            exit 1
        }
    }

    # PARASITICS
    # Every copy takes the partition's parasitics under its own name. A driver left without parasitics would be
    # timed on its pin loads alone, so any such driver with a load fails the session. Outputs that drive nothing
    # (the unused carry of some full adders) have no net in the parasitics and are counted apart.
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $port_dir/6_final.spef
    }

    # The port delays count from the register at the mean clock arrival, which the constraints pick as they are
    # read, so they are read once the parasitics are in.
    set ::clock_tree_built 1
    read_sdc $repo_dir/constraints/$top_module.$mode.sdc

    # PARTITION CROSSINGS
    # The top's constraints name only the crossings of its own logic. Timed flat, the crossings inside each
    # partition between its port clock and the core and ring clocks take the exceptions of the partition's
    # functional constraints, since they would otherwise be timed as synchronous paths between unrelated edges.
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

    set annotation_file $report_dir/${prefix}_${mode}_${corner}_parasitics.txt
    file delete $annotation_file
    report_parasitic_annotation -report_unannotated > $annotation_file
    set channel [open $annotation_file]
    set annotation [read $channel]
    close $channel
    set unannotated {}
    set partial {}
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count kind]} {
            set section [expr {$kind eq "" ? "unannotated" : "partial"}]
            dict set found $section $count
        } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $section ne ""} {
            lappend $section $pin
        } elseif {[string trim $line] ne ""} {
            puts "SESSION_ERROR unparsed line of report_parasitic_annotation: $line"
            exit 1
        }
    }
    if {![info exists found] || [dict size $found] != 2 || [dict get $found unannotated] != [llength $unannotated] ||
            [dict get $found partial] != [llength $partial]} {
        puts "SESSION_ERROR report_parasitic_annotation not read whole, see $annotation_file"
        exit 1
    }
    set loaded {}
    set constant {}
    foreach name $unannotated {
        set pin [get_pins $name]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        # Placement estimates leave out the nets of tie cells. No timing arc reaches a tie cell's output, so no
        # path starts or passes there, and these are counted apart.
        if {$loads > 0 && [llength [get_timing_edges -to $pin]] == 0} {
            lappend constant $name
        } elseif {$loads > 0} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] > 0 || [llength $partial] > 0} {
        set where [lsort -unique [lmap name [concat $loaded $partial] {
            expr {[string match */* $name] ? [lindex [split $name /] 0] : $top_module}
        }]]
        puts "SESSION_ERROR parasitics missing in [join $where {, }]: [llength $loaded] loaded drivers without\
            parasitics, [llength $partial] partly annotated (first [lindex [concat $loaded $partial] 0])"
        exit 1
    }
    puts "SESSION_PARASITICS [llength $partitions] [expr {[llength $unannotated] - [llength $constant]}]\
        [llength $constant]"

    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    # A slack this large means that no check of that kind was found.
    if {$setup > 1e-6 || $hold > 1e-6} {
        puts "SESSION_ERROR no setup or no hold check timed"
        exit 1
    }
    foreach {kind slack} [list setup $setup hold $hold] {
        set delay [expr {$kind eq "setup" ? "max" : "min"}]
        set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        puts [format "SESSION_RESULT %s %.1f %s" $kind [expr {$slack * 1e12}] \
            [get_full_name [get_property $path endpoint]]]
    }

    # PARTITION ENDPOINTS
    # Before routing the top's own endpoints still wait for the flow's repairs, while the partitions' cannot be
    # repaired at all, so an earlier stage reports the worst hold inside the partitions apart.
    if {$stage ne "6_final"} {
        set inside ""
        foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 100] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[regexp {^u_port[0-9]+/} $endpoint]} {
                set inside [list [get_property $path slack] $endpoint]
                break
            }
        }
        if {$inside eq ""} {
            puts "SESSION_PARTITION_HOLD none"
        } else {
            puts [format "SESSION_PARTITION_HOLD %.1f %s" [lindex $inside 0] [lindex $inside 1]]
        }
    }

    # FAILING ENDPOINTS
    # Counted by capture clock, with each failing endpoint in a report of its own.
    foreach {kind delay} {setup max hold min} {
        set report $report_dir/${prefix}_${mode}_${corner}_$kind.rpt
        file delete $report
        set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0]
        set groups {}
        foreach path $failing {
            dict incr groups [get_name [get_property $path endpoint_clock]]
        }
        puts "SESSION_FAILING $kind [llength $failing] $groups"
        if {[llength $failing] > 0} {
            report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
                -format end > $report
        }
    }

    # SCAN CHAIN CROSSINGS
    # Every change of domain in a chain passes a lockup latch. In shift, the hold check at each latch's D pin and
    # at the scan input that its Q reaches must both be timed, whatever exceptions the crossings take.
    if {$mode eq "shift"} {
        set latches [get_cells -hierarchical scan_lockup_*]
        set untimed {}
        set worst {latch {1e30 {}} after {1e30 {}}}
        foreach latch $latches {
            set name [get_full_name $latch]
            foreach {side option pin} [list latch -to D after -through Q] {
                set path [lindex [find_timing_paths -path_delay min $option [get_pins $name/$pin]] 0]
                if {$path eq "" || abs([get_property $path slack]) > 1e6} {
                    lappend untimed $name/$pin
                    continue
                }
                set slack [get_property $path slack]
                if {$slack < [lindex [dict get $worst $side] 0]} {
                    dict set worst $side [list $slack [get_full_name [get_property $path endpoint]]]
                }
            }
        }
        if {[llength $latches] == 0 || [llength $untimed] > 0} {
            puts "SESSION_ERROR [llength $latches] lockup latches, hold untimed at [llength $untimed]:\
                [lrange $untimed 0 4]"
            exit 1
        }
        puts [format "SESSION_CHAIN %d %.1f %s %.1f %s" [llength $latches] {*}[dict get $worst latch] \
            {*}[dict get $worst after]]

        # The held words' scan inputs keep their hold checks, from either clock.
        set untimed {}
        set worst {1e30 {}}
        foreach partition $partitions {
            foreach pin [get_pins $partition/u_descriptor_queue.u_pointer_sync.destination_data*/SI] {
                set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
                if {$path eq "" || abs([get_property $path slack]) > 1e6} {
                    lappend untimed [get_full_name $pin]
                } elseif {[get_property $path slack] < [lindex $worst 0]} {
                    set worst [list [get_property $path slack] [get_full_name $pin]]
                }
            }
        }
        if {[llength $untimed] > 0 || [lindex $worst 1] eq ""} {
            puts "SESSION_ERROR hold untimed at [llength $untimed] scan inputs of held words: [lrange $untimed 0 4]"
            exit 1
        }
        puts [format "SESSION_HELD_WORD_SI %.1f %s" {*}$worst]
    }

    # CORE CLOCK SKEW
    # Late arrivals at every register clock pin of core_clk, in the top and in every partition. Macro pins are
    # counted apart.
    set registers {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend registers [list $arrival [get_full_name $pin]]
        }
    }
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [sta::db_to_sta_pin $iterm]
            if {$pin eq "NULL" || $pin eq "" || ![get_property $pin is_clock]} {
                continue
            }
            if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                lappend macros [list $arrival [get_full_name $pin]]
            }
        }
    }
    if {[llength $registers] == 0} {
        puts "SESSION_ERROR no core_clk register has a clock arrival"
        exit 1
    }
    set registers [lsort -real -index 0 $registers]
    puts [format "SESSION_SKEW %d %.1f %.1f %s %s" [llength $registers] [lindex $registers 0 0] \
        [lindex $registers end 0] [lindex $registers 0 1] [lindex $registers end 1]]
    if {[llength $macros] > 0} {
        set macros [lsort -real -index 0 $macros]
        puts [format "SESSION_MACROS %d %.1f %.1f" [llength $macros] [lindex $macros 0 0] [lindex $macros end 0]]
    }
    exit 0
}

# SESSIONS
set session_command [expr {[info exists ::env(PNR_RUN)] ? $::env(PNR_RUN) : [list [info nameofexecutable] -exit]}]
if {$stage ne "6_final"} {
    set log $top_dir/logs/${prefix}_netlist.log
    file delete $top_netlist
    if {[file tail $top_spef] eq "flat_timing_$stage.spef"} {
        file delete $top_spef
    }
    set ::env(FLAT_TIMING_PREPARE) 1
    set status [catch {exec {*}$session_command [file normalize [info script]] >& $log}]
    unset ::env(FLAT_TIMING_PREPARE)
    if {$status != 0} {
        set reason "session failed, see $log"
        regexp -line {^SESSION_ERROR (.*)$} [read [set channel [open $log]]] -> reason
        close $channel
        puts "flat $stage: netlist not written ($reason), FAIL"
        puts "FLAT_TIMING FAIL"
        exit 1
    }
    set parasitics [expr {[file tail $top_spef] eq "$stage.spef" ? "its extracted parasitics" : \
        "placement estimates of its nets"}]
    puts "flat $stage: $top_module netlist written from $stage.odb, $parasitics ($top_spef);\
        partitions on their final netlist and parasitics"
}
set failed 0
foreach mode $modes {
    foreach corner $corners {
        set tag [dict get $corner_tag $corner]
        set log $top_dir/logs/${prefix}_${mode}_$corner.log
        set ::env(FLAT_TIMING_SESSION) [list $mode $corner]
        set status [catch {exec {*}$session_command [file normalize [info script]] >& $log}]
        unset ::env(FLAT_TIMING_SESSION)
        set output [read [set channel [open $log]]]
        close $channel

        set results {}
        foreach {line kind slack endpoint} [regexp -all -inline -line {^SESSION_RESULT (\S+) (\S+) (.*)$} $output] {
            dict set results $kind [list $slack $endpoint]
        }
        # A session that cannot time its pair stops the check, since the next pairs read the same inputs.
        if {$status != 0 || [dict size $results] != 2} {
            set reason "session failed, see $log"
            regexp -line {^SESSION_ERROR (.*)$} $output -> reason
            puts "flat $mode $tag: not timed ($reason), FAIL"
            puts "FLAT_TIMING FAIL"
            exit 1
        }
        if {[regexp -line {^SESSION_PARASITICS (\S+) (\S+) (\S+)$} $output -> count unloaded constant]} {
            set line "flat $mode $tag: parasitics on the top and on $count partition copies,\
                $unloaded unloaded drivers without them"
            if {$constant > 0} {
                append line ", $constant tie cell outputs without them"
            }
            puts $line
        } else {
            puts "flat $mode $tag: no parasitics check in $log, FAIL"
            set failed 1
        }
        # Before routing, hold is judged inside the partitions, and the top's own misses are listed.
        if {$stage ne "6_final"} {
            if {[regexp -line {^SESSION_PARTITION_HOLD (\S+) ?(.*)$} $output -> slack endpoint]} {
                if {$slack eq "none"} {
                    puts "flat $mode $tag: no hold check inside the partitions within 100 ps"
                } else {
                    set verdict [expr {$slack >= [dict get $limits hold_slack_ps] ? "PASS" : "FAIL"}]
                    if {$verdict eq "FAIL"} {
                        set failed 1
                    }
                    puts [format "flat %s %s: worst hold slack inside the partitions %.1f ps at %s, %s" $mode $tag \
                        $slack $endpoint $verdict]
                }
            } else {
                puts "flat $mode $tag: partition hold not reported, FAIL"
                set failed 1
            }
        }
        dict for {kind result} $results {
            lassign $result slack endpoint
            set verdict [expr {$slack >= [dict get $limits ${kind}_slack_ps] ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL" && $kind eq "hold" && $stage ne "6_final" && ![regexp {^u_port[0-9]+/} $endpoint]} {
                set verdict "the top's own, left to the repairs after routing"
            }
            if {$verdict eq "FAIL"} {
                set failed 1
            }
            puts [format "flat %s %s: worst %s slack %.1f ps at %s, %s" $mode $tag $kind $slack $endpoint $verdict]
            if {[regexp -line "^SESSION_FAILING $kind (\\S+) ?(.*)$" $output -> count groups] && $count > 0} {
                puts "    $count $kind endpoints below 0 ps ([join [lmap {clock number} $groups {string cat \
                    "$clock $number"}] {, }]), see $report_dir/${prefix}_${mode}_${corner}_$kind.rpt"
            }
        }

        # In shift the chain crossings and the held words' scan inputs must have been timed.
        if {$mode eq "shift"} {
            if {[regexp -line {^SESSION_CHAIN (\S+) (\S+) (\S+) (\S+) (\S+)$} $output -> count latch_slack latch_pin \
                    after_slack after_pin]} {
                puts [format "flat %s %s: %d lockup latches timed, worst hold %.1f ps at a latch (%s), %.1f ps\
                    after one (%s)" $mode $tag $count $latch_slack $latch_pin $after_slack $after_pin]
            } else {
                puts "flat $mode $tag: chain crossings not reported, FAIL"
                set failed 1
            }
            if {[regexp -line {^SESSION_HELD_WORD_SI (\S+) (\S+)$} $output -> slack pin]} {
                puts [format "flat %s %s: held words' scan inputs timed, worst hold %.1f ps at %s" $mode $tag \
                    $slack $pin]
            } else {
                puts "flat $mode $tag: held words' scan inputs not reported, FAIL"
                set failed 1
            }
        }

        # The skew target is judged on the functional tree at the slow corner, the others are for reference.
        if {[regexp -line {^SESSION_SKEW (\S+) (\S+) (\S+) (\S+) (\S+)$} $output -> count earliest latest \
                earliest_pin latest_pin]} {
            set skew [expr {$latest - $earliest}]
            set line [format "flat %s %s core_clk: %d registers, latency %.1f to %.1f ps, skew %.1f ps" \
                $mode $tag $count $earliest $latest $skew]
            if {$mode eq "func" && $corner eq "ss"} {
                set verdict [expr {$skew <= [dict get $limits core_skew_ps] ? "PASS" : "FAIL"}]
                if {$verdict eq "FAIL"} {
                    set failed 1
                }
                append line ", target [dict get $limits core_skew_ps] ps, $verdict"
                puts $line
                puts "    earliest $earliest_pin, latest $latest_pin"
            } else {
                puts $line
            }
            if {[regexp -line {^SESSION_MACROS (\S+) (\S+) (\S+)$} $output -> count low high]} {
                puts [format "flat %s %s core_clk macros: %d clock pins, latency %.1f to %.1f ps" \
                    $mode $tag $count $low $high]
            }
        } elseif {$mode eq "func" && $corner eq "ss"} {
            puts "flat $mode $tag core_clk: no skew measured, FAIL"
            set failed 1
        }
    }
}

if {$failed} {
    puts "FLAT_TIMING FAIL"
    exit 1
}
puts "FLAT_TIMING PASS"
exit 0
