# STREAM INPUTS (port0_clk to port3_clk)
# The partition's timing view counts its own clock insertion into the hold check at its stream inputs, while the
# input delays here count from the ideal edge, because the mean arrival at the top leaves out the partitions'
# registers. Hold on these paths would read about 190 ps short and the repair would buffer some 4,400 inputs
# for nothing, so the layout does not repair hold on them. Flat timing across the hierarchy checks them.
set stream_fields {valid data[*] sop eop empty[*] timestamp[*] l3_offset[*] l4_offset[*] hdr_kind[*]}
foreach port {0 1 2 3} {
    set stream_ports [get_ports [lmap field $stream_fields {string cat port${port}_in_ $field}]]
    set partition_inputs [get_pins [lmap field $stream_fields {string cat u_port${port}/in_ $field}]]
    set_false_path -hold -from $stream_ports -to $partition_inputs
}

# PARTITION OUTPUTS INTO THE LINK STAGES (core_clk)
# Flat timing across the hierarchy read hold at the first link stage, which takes the partitions' descriptor,
# watermark and presence outputs, about 10 ps worse at FF than the top did with the partitions' timing views
# (-2.3 ps flat against +8.3 ps). The layout therefore repairs hold at those registers with 20 ps more
# uncertainty; every other endpoint keeps the constraints' own.
set link_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical {g_port*.u_link.stage1_*}]] {
    if {[get_property $pin name] eq "CLK"} {
        lappend link_clock_pins $pin
    }
}
if {[llength $link_clock_pins] < 4} {
    error "link stage hold: [llength $link_clock_pins] clock pins of first link stages found"
}
set_clock_uncertainty -hold 30 $link_clock_pins
puts "flow constraints: [llength $link_clock_pins] first link stage clock pins with 20 ps more hold uncertainty"

# INPUTS IN SHIFT
# The layout repairs shift-mode hold for the top's ring handshake into core_clk, whose held words miss by up to
# 30 ps when all clocks are pulsed together. Its inputs are left to sign-off there, because hold buffers on
# dec_ready, which feeds clock gates, cost more than 100 ps of func setup in an earlier run.
# The shift session cannot see func setup, and padding there once cost 78 ps of it at a macro's write data, so
# each clock's func period less its setup uncertainty bounds its own paths, and the ring crossing keeps its func
# bound.
if {$::constraint_mode eq "shift"} {
    set_false_path -hold -from [all_inputs]
    set func_core_period 677.9
    # Register to register only: the ports keep the shift mode's own input and output delays.
    foreach clock {core_clk ring_clk} {
        lassign [clock_register_pins $clock] launch($clock) capture($clock)
    }
    foreach {clock bound} [list core_clk [expr {$func_core_period - 20}] ring_clk [expr {5000.0 - 120}]] {
        set_max_delay $bound -from $launch($clock) -to $capture($clock)
    }
    set_max_delay $func_core_period -ignore_clock_latency -from $launch(ring_clk) -to $capture(core_clk)
}

# SLEW RESERVE
# Routed wires added slew beyond what repair before routing saw: the scan_en tree reached 333.5 ps at a clock
# gate's SE pin against the cells' 320 ps. The layout's repairs therefore aim at 270 ps everywhere.
set_max_transition 270 [current_design]
