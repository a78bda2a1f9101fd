set level $::env(LEVEL)
set mode $::env(MODE)
set build [file normalize $::env(BUILD)]
set output [file normalize $::env(OUTPUT)]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set_thread_count $threads

set block_module dedup_port
set corners {ss tt ff}
set corner_tag {ss SS tt TT ff FF}

# LIBRARIES
# All three corners are loaded, so the register that the port budgets take as the mean clock arrival is the one
# nearest the mean at every corner.
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    }
    lappend files $lib_dir/fakeregfile_128x64.lib
    if {$level ne $block_module} {
        lappend files $build/$block_module/views/${block_module}_$corner.lib
    }
    foreach file $files {
        if {![file exists $file]} {
            puts "missing $file"
            exit 1
        }
        read_liberty -corner $corner $file
    }
}

# CONSTRAINTS
# The mode's own file, as sign-off reads it. The layout's own settings (LEVEL.flow.tcl) are left out.
read_db $build/$level/6_final.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner $corners {
    read_spef -corner $corner $build/$level/6_final.spef
}
# The port delays count from the register at the mean clock arrival, which the constraints pick as they are
# read, so they are read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/$level.$mode.sdc

file mkdir [file dirname $output]
write_sdc $output
if {![file exists $output]} {
    puts "write_sdc wrote nothing"
    exit 1
}
exit 0
