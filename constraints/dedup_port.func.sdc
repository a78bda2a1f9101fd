set sdc_mode func
source [file join [file dirname [info script]] dedup_port.common.tcl]

# SCAN ENABLE
# scan_en is held low in functional operation and switches only while the test clocks run. Held here, it starts
# no path in this mode; the shift mode times it from its port to every SE pin with the shift budget.
set_case_analysis 0 [get_ports scan_en]

# PORT_CLK AND CORE_CLK
# Toggles, held words and the reset acknowledge cross here behind dedup_sync. One core period keeps every bit of a
# held word within a cycle of its toggle, and the synchroniser adds at least one more cycle before it is read.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold relation between them means nothing.
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
# The read pointer and the core side's ready flag return the same way, bounded by the faster clock's period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]

# RING_CLK AND CORE_CLK
# Scan chains are stitched by location and pass from ring flops into core flops through lockup latches. This path
# is live only while scan_en is high, but the flow leaves scan_en free, so it is bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Status (port_present) crosses towards the ring node, bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# RING_CLK AND PORT_CLK
# The mask configuration reaches the port side by the ring's toggle handshake, bounded by one port period.
set_max_delay $port_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks port_clk]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks port_clk]
# Packet and stall counts return to the ring node, bounded by one port period.
set_max_delay $port_period -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks ring_clk]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks ring_clk]

# RAW RESETS
# Each raw reset is asynchronous and feeds only dedup_sync first stages. One core period, the fastest clock that
# samples them, bounds the wire so that every domain sees the same edge within a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
# Same bound for the port reset, which also reaches the core side through the reset acknowledge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports port_rst_n]
# Asynchronous input, no hold relation.
set_false_path -hold -from [get_ports port_rst_n]
# The ring reset is also synchronised into the port and core sides of its handshakes. At the top it arrives from
# the west edge across the row of partitions, so it takes two core periods, well inside the 40 ns minimum length.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports ring_rst_n]
# Asynchronous input, no hold relation.
set_false_path -hold -from [get_ports ring_rst_n]
