lassign $argv level netlist build_dir threads
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set packages [lsort [glob -nocomplain $rtl_dir/*_pkg.sv]]
set sources [concat $packages [lsort [lsearch -all -inline -not -glob [glob $rtl_dir/*.sv] *_pkg.sv]]]
set clocks [expr {$level eq "dedup_top" ? {core_clk ring_clk port0_clk port1_clk port2_clk port3_clk} : {core_clk port_clk ring_clk}}]

# WORK FOLDER
# The checker refuses paths through links and inputs in its own folder, so it runs in the resolved build folder
# and reads everything from in/ below it.
set work [file normalize $build_dir/equiv]
file delete -force $work
file mkdir $work/in

# REFERENCE
set reference [list gatesyn ref --top $level --lib $lib_dir/fakeregfile_128x64.lib --remove-port scan_out \
    --threads $threads -o $work/in/ref.v]
if {$level eq "dedup_top"} {
    lappend reference --blackbox dedup_port
}
exec {*}$reference {*}$sources >@ stdout 2>@ stderr

# NETLIST
# Scan outputs are tied or stitched in the netlist but absent from the reference, so the copy turns them into wires.
set input [open $netlist]
set text [read $input]
close $input
regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header
set names [lmap name [split [string range $text {*}$header] ,] {string trim $name}]
set names [lsearch -all -inline -not -exact $names scan_out]
set text [string replace $text {*}$header [join $names ", "]]
regsub {output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text
set output [open $work/in/net.v w]
puts -nonewline $output $text
close $output

set stages [file dirname $netlist]/1_synth_stages
if {[file isdirectory $stages]} {
    file copy $stages $work/in/stages
}

# JOB
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
        lappend libraries '$library'
    }
}
lappend libraries '$lib_dir/fakeregfile_128x64.lib'

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {[file isdirectory $work/in/stages]} {
    puts $job "hints: \['in/stages'\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# CHECK
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "equivalence check of $netlist ended with exit code $code"
    exit [expr {[string is integer -strict $code] ? $code : 5}]
}
puts "equivalence check of $netlist passed"
