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
file mkdir $work_dir
set_thread_count $threads

source $repo_dir/flow/config/$level.tcl
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source $repo_dir/flow/config/${level}_$::env(FLOW_VARIANT).tcl
}

proc fail {message} {
    puts $message
    puts "CLOCK_REPORT FAIL"
    exit 1
}

# LIMITS
# Keys of insertion_ps are clock name patterns. A clock that matches none has no insertion target.
set limits {skew_ps 60 insertion_ps.core_clk 650 insertion_ps.port*_clk 380}
# A limits file may only tighten or loosen known limits, so an unknown key fails.
if {[info exists ::env(LIMITS)]} {
    if {![file exists $::env(LIMITS)]} {
        fail "missing limits file $::env(LIMITS)"
    }
    set channel [open $::env(LIMITS)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([A-Za-z_.*]+)\s*=\s*([-+0-9.eE]+)\s*$} $line -> key value]} {
            if {![dict exists $limits $key] && ![string match insertion_ps.* $key]} {
                fail "unknown limit $key in $::env(LIMITS)"
            }
            dict set limits $key $value
        } elseif {![regexp {^\s*(#.*)?$} $line]} {
            fail "unreadable line in $::env(LIMITS): $line"
        }
    }
    close $channel
}

# SLOW CORNER
set files {}
foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
lappend files $lib_dir/fakeregfile_128x64.lib
if {[info exists block_master]} {
    lappend files [file normalize $::env(PORT_VIEWS)]/${block_master}_ss.lib
}
lappend files $database
foreach file $files {
    if {![file exists $file]} {
        fail "missing $file"
    }
}
foreach file [lrange $files 0 end-1] {
    read_liberty $file
}
read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $repo_dir/constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
# A routed database is extracted. Before routing the tree is judged on placement estimates.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $work_dir/clock_report.spef
    file delete $spef
    if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
        fail "extraction failed: $message"
    }
    write_spef $spef
    if {![file exists $spef]} {
        fail "extraction wrote no parasitics"
    }
    read_spef $spef
    file delete $spef
    puts "$level $stage: extracted parasitics, SS"
} else {
    estimate_parasitics -placement
    puts "$level $stage: placement estimates, SS"
}

# LATENCY BY DOMAIN
# Latency is the late clock arrival at each clock pin, with the SDC's derate. Macro and partition pins are kept
# apart from the registers, since the tree clocks them on a branch of their own.
set clocks [get_clocks -quiet *]
if {[llength $clocks] == 0} {
    fail "$level: no clocks in the constraints"
}
# A macro's write clock has checks but no output arc, so it is no register clock pin to the timer: the macros'
# clock pins are found from their instances instead.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock]} {
                lappend macro_pins $pin
            }
        }
    }
}

proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

set failed 0
foreach clock $clocks {
    set name [get_name $clock]
    set register_latency {}
    set macro_latency {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            puts "$level $name: [get_full_name $pin] has no clock arrival, FAIL"
            set failed 1
            continue
        }
        lappend register_latency [list $arrival [get_full_name $pin]]
    }
    foreach pin $macro_pins {
        if {$name ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
            continue
        }
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            puts "$level $name: [get_full_name $pin] has no clock arrival, FAIL"
            set failed 1
            continue
        }
        lappend macro_latency [list $arrival [get_full_name $pin]]
    }

    set target none
    dict for {key value} $limits {
        if {[regexp {^insertion_ps\.(.+)$} $key -> pattern] && [string match $pattern $name]} {
            set target $value
        }
    }

    if {[llength $register_latency] > 0} {
        set sorted [lsort -real -index 0 $register_latency]
        lassign [lindex $sorted 0] earliest earliest_pin
        lassign [lindex $sorted end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        set verdict PASS
        if {$skew > [dict get $limits skew_ps] || ($target ne "none" && $latest > $target)} {
            set verdict FAIL
            set failed 1
        }
        puts [format "%s %s: %d registers, insertion %.1f ps (target %s), skew %.1f ps (target %s), %s" \
            $level $name [llength $register_latency] $latest $target $skew [dict get $limits skew_ps] $verdict]
        puts "    earliest $earliest_pin, latest $latest_pin"
    } elseif {[llength $macro_latency] == 0} {
        puts "$level $name: no clock pins found, FAIL"
        set failed 1
    } else {
        puts "$level $name: no registers at this level"
    }

    # Macro pins are reported against the registers of the same clock, not judged.
    if {[llength $macro_latency] > 0} {
        set sorted [lsort -real -index 0 $macro_latency]
        set low [lindex $sorted 0 0]
        set high [lindex $sorted end 0]
        set line [format "%s %s macros: %d clock pins, latency %.1f to %.1f ps" \
            $level $name [llength $macro_latency] $low $high]
        if {[llength $register_latency] > 0} {
            append line [format ", %.1f to %.1f ps from the registers' earliest" [expr {$low - $earliest}] \
                [expr {$high - $earliest}]]
        }
        puts $line
    }
}

if {$failed} {
    puts "CLOCK_REPORT FAIL"
    exit 1
}
puts "CLOCK_REPORT PASS"
exit 0
