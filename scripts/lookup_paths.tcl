source [file join [file dirname [file normalize [info script]]] .. flow scripts common.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]

load_stage $stage
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_place}}]
read_constraints
set_case_analysis 0 [get_ports scan_en]
set_wire_parasitics
if {[file exists $build_dir/$stage.spef]} {
    foreach corner $corner_names {
        read_spef -corner $corner $build_dir/$stage.spef
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# PIPELINE PATHS
# The worst setup path of each step of the lookup pipeline at the slow corner: the address copies at the bank
# clusters (L1), the read data's way to the centre (L3), the forwarding loop (L4), the update's way back to the
# clusters (L6), and the merge ahead of them.
proc cells_matching {pattern} {
    set cells [get_cells -quiet -hierarchical -regexp $pattern]
    if {[llength $cells] == 0} {
        error "lookup paths: no cells match $pattern"
    }
    return $cells
}

# Data inputs only: the scan inputs' paths come from the chains, not from the pipeline.
proc data_pins {pattern} {
    set pins {}
    foreach cell [cells_matching $pattern] {
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [regexp {/(D|wdata_in.*|waddr.*|wen.*|raddr.*|ren.*)$} [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
    }
    if {[llength $pins] == 0} {
        error "lookup paths: no data pins on cells matching $pattern"
    }
    return $pins
}

set bank_address {u_lookup\.g_bank.*u_bank\.read_row_q.*}
set centre_read {u_lookup\.read_bucket_q.*}
set centre_update {u_lookup\.update_(entry|ways)_q\\?\[5\\?\].*}
set bank_write {u_lookup\.g_bank.*u_bank\.write_(ways|row|entry)_q.*}
set merge {u_merge\..*}
set steps [list \
    L1 [list -to [data_pins $bank_address]] \
    L3 [list -to [data_pins $centre_read]] \
    L4 [list -from [cells_matching $centre_update] -to [data_pins $centre_update]] \
    L6 [list -from [cells_matching $centre_update] -to [data_pins $bank_write]] \
    M [list -to [data_pins $merge]]]

set summary {}
foreach {step options} $steps {
    set paths [find_timing_paths {*}$options -path_delay max -corner ss -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "lookup paths: no path for $step"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend summary [format "%-3s %8.1f ps  %s -> %s" $step $slack $start $end]
    puts "=== $step"
    report_checks {*}$options -path_delay max -corner ss -group_path_count 1 -sort_by_slack -fields {cap slew fanout} \
        -digits 1
}

puts "lookup paths of $level at $stage, slow corner, parasitics $parasitics"
foreach line $summary {
    puts $line
}
