# ENVIRONMENT
set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set script_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname [file dirname $script_dir]]
set report_dir $build_dir/reports

file mkdir $build_dir $report_dir $build_dir/logs
set_thread_count $threads

source $repo_dir/flow/config/$level.tcl
# A variant of a level (the compact top) reads its own settings after the level's.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source $repo_dir/flow/config/${level}_$::env(FLOW_VARIANT).tcl
}

# TECHNOLOGY AND CELLS
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef

# The partition's abstract and timing views are read from its own final stage.
set block_views {}
if {[info exists block_master]} {
    set block_views [file normalize $::env(PORT_VIEWS)]
    read_lef $block_views/$block_master.lef
}

# CORNERS
set lib_dir $platform_dir/lib/NLDM
set corner_names {ss ff}
set corner_tag {ss SS tt TT ff FF}
# A timing view is written in a session with its own corner alone.
if {[info exists ::env(CORNER)]} {
    set corner_names [list $::env(CORNER)]
}
define_corners {*}$corner_names

proc corner_liberty_files {corner} {
    global lib_dir corner_tag block_views
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    }
    # The macro has a typical view only, so the same file serves both corners.
    lappend files $lib_dir/fakeregfile_128x64.lib
    if {$block_views ne ""} {
        lappend files [glob $block_views/*_$corner.lib]
    }
    return $files
}

proc read_corner_liberty {corners} {
    foreach corner $corners {
        foreach file [corner_liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

read_corner_liberty $corner_names

# STAGE HELPERS
proc load_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

proc read_constraints {} {
    global repo_dir level
    set sdc $repo_dir/constraints/$level.func.sdc
    if {[info exists ::env(SDC_FILE)]} {
        set sdc $::env(SDC_FILE)
    }
    read_sdc $sdc
    # The SDC's own variables stay inside read_sdc, so the layout's settings learn the mode from the file name.
    set ::constraint_mode [expr {[string match *.shift.sdc $sdc] ? "shift" : "func"}]
    # Settings for the layout alone, which sign-off never reads.
    set flow_constraints $repo_dir/constraints/$level.flow.tcl
    if {[file exists $flow_constraints]} {
        source $flow_constraints
    }
}

# The clock pins of the sequential cells (registers, macros, partitions) that the clock reaches, and the data pins
# that those cells check against these clock pins: the register-to-register ends of one clock, without the ports.
# A cell with several clock pins (a macro, a partition) gives only the pins that this clock reaches.
proc clock_register_pins {clock} {
    set clock_pins {}
    set data_pins [dict create]
    foreach clock_pin [all_registers -clock $clock -clock_pins] {
        set reached {}
        foreach reaching [get_property $clock_pin clocks] {
            lappend reached [get_name $reaching]
        }
        if {$clock ni $reached} {
            continue
        }
        lappend clock_pins $clock_pin
        foreach edge [get_timing_edges -from $clock_pin] {
            set to_pin [get_property $edge to_pin]
            if {[get_property $to_pin direction] eq "input"} {
                dict set data_pins [get_full_name $to_pin] $to_pin
            }
        }
    }
    if {[llength $clock_pins] == 0 || [dict size $data_pins] == 0} {
        error "clock_register_pins: no registers of $clock found"
    }
    return [list $clock_pins [dict values $data_pins]]
}

# The extraction rules hold one process corner, so one SPEF serves both timing corners.
proc extract_wire_parasitics {spef} {
    global platform_dir corner_names
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corner_names {
        read_spef -corner $corner $spef
    }
}

proc set_wire_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform's clock estimate is 51 ohm/um, but the tree is routed on M5 and above, which has 19.
    set_wire_rc -clock -layer M5
}

proc report_stage_timing {name} {
    global report_dir
    set file $report_dir/$name.timing.rpt
    report_checks -path_delay max -group_path_count 3 -corner ss -fields {slew cap fanout} > $file
    report_checks -path_delay min -group_path_count 3 -corner ff >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_clock_min_period >> $file
    report_design_area >> $file

    # One line per path group, worst setup at the slow corner.
    report_checks -path_delay max -group_path_count 1 -corner ss -format end > $file.groups
    puts "$name: worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    puts "$name: total negative setup slack [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
    puts "$name: worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
    report_threshold_voltage_share
    puts [exec cat $file.groups]
    report_clock_min_period
    report_design_area
}

# SLVT is bounded by the specification, so every stage counts the cells of each flavour.
proc report_threshold_voltage_share {} {
    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    dict for {flavour count} $counts {
        puts [format "cells %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / max(1, $total)}]]
    }
}

proc stage_time {name start} {
    puts [format "%s: %.1f minutes on %s threads" $name [expr {([clock seconds] - $start) / 60.0}] $::threads]
}
