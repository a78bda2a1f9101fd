set sdc_mode shift
source [file join [file dirname [info script]] dedup_port.common.tcl]

# RAW RESETS
# The resets are held by the tester during shift but stay asynchronous inputs that feed only dedup_sync first
# stages. They are bounded by one shift period and have no hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n ring_rst_n}]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n port_rst_n ring_rst_n}]

# HELD WORDS (port_clk to core_clk)
# The write pointer and watermark cross into core_clk as one held word of 56 bits. A renamed register would leave
# the exception below on fewer pins, so the count must match.
set held_word_pins [get_pins u_descriptor_queue.u_pointer_sync.destination_data*/D]
if {[llength $held_word_pins] != 56} {
    error "held words: [llength $held_word_pins] D pins of u_pointer_sync.destination_data found, 56 expected"
}
# In shift scan_en selects SI, so these D pins take nothing from port_clk, but the cells' hold check on D has no
# condition. Capture is timed in func, where this crossing has no hold relation. The SI pins stay timed.
set_false_path -hold -from [get_clocks port_clk] -to $held_word_pins
