set sdc_mode func
source [file join [file dirname [info script]] dedup_top.common.tcl]

# SCAN ENABLE
# scan_en is held low in functional operation and switches only while the test clocks run. Held here, it starts
# no path in this mode; the shift mode times it from its port to every SE pin with the shift budget.
set_case_analysis 0 [get_ports scan_en]

# RING_CLK AND CORE_CLK
# The ring node's configuration words cross into core_clk by a toggle handshake behind dedup_sync. One core period
# keeps every bit of a held word within a cycle of its toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold relation between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Counters and status return on the acknowledge, bounded by the faster clock's period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# RAW RESETS
# Each raw reset is asynchronous and feeds only dedup_sync first stages, here or inside a partition. The core
# reset runs from the west edge to the far side of the farthest partition, so two core periods bound that wire;
# the domains' synchronisers see its edge well within the 40 ns minimum reset length anyway.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset crosses the die from the west edge to the farthest partition's ring node. Its edge is seen by
# each domain's synchroniser within the 40 ns minimum reset length anyway, so two core periods bound that wire.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports ring_rst_n]
# Asynchronous input, no hold relation.
set_false_path -hold -from [get_ports ring_rst_n]
# The port resets go only into their partitions and reach the far side of the farthest one, so they take the ring
# reset's two core periods.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports {port0_rst_n port1_rst_n port2_rst_n port3_rst_n}]
# Asynchronous inputs, no hold relation.
set_false_path -hold -from [get_ports {port0_rst_n port1_rst_n port2_rst_n port3_rst_n}]
