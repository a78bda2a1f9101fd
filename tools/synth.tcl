set started [clock seconds]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
file mkdir $build_dir/reports

# LIBRARIES
# RVT comes first and alone gives the sequential cells, because the scan step swaps in RVT SDFH flops and the
# longer clock-to-output of RVT helps hold at the macro pins. LVT and SLVT add combinational cells only.
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib
read_liberty $libraries

# DONT USE
# Fractional-drive cells are barred as in the platform. DFFHQx4 has no scan twin, the scan step adds the SDFH flops
# and lockup latches itself, and every inferred clock gate must be ICGx1.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R DFFL*_ASAP7_75t_R DHLx*_ASAP7_75t_R DLLx*_ASAP7_75t_R SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set_thread_count $threads

# DESIGN RULES
# Registers keep their names and polarity, so that the sign-off RTL check and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# The top's decision output registers stay ungated. Behind their clock gate the tree clocked them up to 40 ps
# after the mean of the top's port registers at SS, where sign-off allows 5% of the period (33.9 ps); ungated they
# still came 46.5 ps after it on the next layout, so the gate was not the cause (listed in signoff/pending).
if {$level eq "dedup_top"} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -except {u_decision.dec_*}
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_R
}

# Port delays count from the mean clock arrival at the registers once the tree is built, so the estimate adds no
# tree delay at the ports.
set_layout_estimate -figures {latency 0 latency_buffers 0}

# SOURCES
if {$level eq "dedup_top"} {
    set_reset_inputs {core_rst_n ring_rst_n port0_rst_n port1_rst_n port2_rst_n port3_rst_n}
} else {
    set_reset_inputs {core_rst_n port_rst_n ring_rst_n}
}
set packages [lsort [glob -nocomplain $rtl_dir/*_pkg.sv]]
set sources [concat $packages [lsort [lsearch -all -inline -not -glob [glob $rtl_dir/*.sv] *_pkg.sv]]]
if {$level eq "dedup_top"} {
    read_rtl -top dedup_top -blackbox dedup_port $sources
} elseif {[info exists ::env(SYNTH_PARAMETERS)] && $::env(SYNTH_PARAMETERS) ne ""} {
    read_rtl -top $level -parameter $::env(SYNTH_PARAMETERS) $sources
} else {
    read_rtl -top $level $sources
}
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# SYNTHESIS
synthesize -stages $build_dir/1_synth_stages
write_hints $build_dir/1_synth_stages
write_netlist $build_dir/1_synth.v

# REPORTS
set report [open $build_dir/reports/1_synth_timing.rpt w]
puts $report "worst setup slack [worst_slack -max]"
puts $report "total negative setup slack [total_negative_slack -max]"
close $report
report_checks -path_count 5 -group_path_count 5 > $build_dir/reports/1_synth_paths.rpt
report_cell_usage > $build_dir/reports/1_synth_cells.rpt
report_estimate -path_count 10 > $build_dir/reports/1_synth_estimate.rpt

set cells 0
set flops 0
set gates 0
set macros {}
array set by_flavour {R 0 L 0 SL 0}
set netlist [open $build_dir/1_synth.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s} $line -> cell flavour]} {
        incr cells
        incr by_flavour($flavour)
        if {[string match DFF* $cell]} { incr flops }
        if {[string match ICG* $cell]} { incr gates }
    } elseif {[regexp {^\s*(fakeregfile_128x64|dedup_port)\s} $line -> macro]} {
        dict incr macros $macro
    }
}
close $netlist

set stat [open $build_dir/1_synth.stat w]
puts $stat [format "%-22s %s" level $level]
puts $stat [format "%-22s %d" cells $cells]
puts $stat [format "%-22s %d" flops $flops]
puts $stat [format "%-22s %d" clock_gates $gates]
foreach flavour {R L SL} {
    set share [expr {$cells ? 100.0 * $by_flavour($flavour) / $cells : 0}]
    puts $stat [format "%-22s %d (%.1f%%)" cells_$flavour $by_flavour($flavour) $share]
}
dict for {macro count} $macros {
    puts $stat [format "%-22s %d" $macro $count]
}
puts $stat [format "%-22s %.1f" worst_setup_slack_ps [worst_slack -max]]
puts $stat [format "%-22s %d" run_time_s [expr {[clock seconds] - $started}]]
close $stat
