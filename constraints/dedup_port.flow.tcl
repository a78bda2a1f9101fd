# MACRO INPUT HOLD (core_clk)
# Settings for the layout alone, which sign-off never reads. Flat timing across the hierarchy read hold at the
# queue macros' write inputs up to 24 ps worse than the partition alone, where the top's tree drives the
# partition's clock pin with another slew and the macros' own branch answers to it differently from the
# registers'. The layout therefore repairs hold at the macros' clock pins with 25 ps more uncertainty; every
# other endpoint keeps the constraints' own.
set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]] {
    if {[get_property $pin name] in {wclk rclk}} {
        lappend macro_clock_pins $pin
    }
}
if {[llength $macro_clock_pins] != 4} {
    error "macro input hold: [llength $macro_clock_pins] macro clock pins found, 4 expected"
}
set_clock_uncertainty -hold 35 $macro_clock_pins

# CROSSINGS FROM THE PORT CLOCK IN SHIFT (port_clk to core_clk and ring_clk)
# In shift all clocks are pulsed together. In the assembled block the top's trees bring core_clk and ring_clk to
# this partition's pins well after its port clock, which the in_ready budget leaves no room to balance at the
# top, while its own sign-off sees the pins switch together. Flat timing read hold at the held words, return words
# and synchroniser first stages up to 78 ps short. The layout therefore repairs hold on every path from port_clk
# into the other two clocks with more uncertainty in shift: 100 ps left the reset synchronisers' first stages
# 12.1 ps short at FF in flat timing on the layouts of commit 2159235, where core_clk reached u_port3's pin 126 ps
# after its port clock; 140 ps covers that offset with margin. The shift session cannot see func setup, which
# padding at FF had broken by 188 ps at SS on a crossing and by 48 ps on a core_clk path into a padded D pin, so
# the func bounds are given here as well: the crossings' own, and each clock's period less its setup uncertainty
# within the clock. The repair then leaves a hold miss where a func bound binds.
if {$::constraint_mode eq "shift"} {
    set func_core_period 677.9
    set func_port_period 1110.0
    set func_ring_period 5000.0
    # Register to register only: the ports keep the shift mode's own input and output delays.
    foreach clock {core_clk port_clk ring_clk} {
        lassign [clock_register_pins $clock] launch($clock) capture($clock)
    }
    foreach {clock bound} [list core_clk $func_core_period ring_clk $func_port_period] {
        set_clock_uncertainty -hold 140 -from [get_clocks port_clk] -to [get_clocks $clock]
        set_max_delay $bound -ignore_clock_latency -from $launch(port_clk) -to $capture($clock)
    }
    foreach {clock bound} [list core_clk [expr {$func_core_period - 20}] port_clk [expr {$func_port_period - 30}] \
            ring_clk [expr {$func_ring_period - 120}]] {
        set_max_delay $bound -from $launch($clock) -to $capture($clock)
    }
}
