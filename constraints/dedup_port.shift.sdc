set sdc_mode shift
source [file join [file dirname [info script]] dedup_port.common.tcl]

# RAW RESETS
# The resets are held by the tester during shift but stay asynchronous inputs that feed only dedup_sync first
# stages. They are bounded by one shift period and have no hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n ring_rst_n}]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n port_rst_n ring_rst_n}]
