# CLOCKS
if {$sdc_mode eq "func"} {
    set core_period 677.9
    set port_period 1110.0
    set ring_period 5000.0
} else {
    set core_period 10000.0
    set port_period 10000.0
    set ring_period 10000.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name port_clk -period $port_period [get_ports port_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks port_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# SCAN ENABLE
# scan_en is free in shift, which times it from its port to the SE pin of every scan flop and clock gate against
# the test clocks, with the shift budget below, and so the switch between shift and capture. Both data inputs of
# every scan flop are timed there too. func holds it at 0 in its own file.

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICAL
# Timing views are written with port_driver at 0, because a driving cell on a clock port would be counted into
# every arc of the view.
if {![info exists ::port_driver] || $::port_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set port_reference [at_mean_arrival port_clk]
set ring_reference [at_mean_arrival ring_clk]

set stream_inputs [get_ports {in_valid in_data[*] in_sop in_eop in_empty[*] in_timestamp[*] in_l3_offset[*] in_l4_offset[*] in_hdr_kind[*]}]
set core_outputs [get_ports {desc_valid desc_signature[*] desc_timestamp[*] desc_handle[*] wmark_valid wmark_time[*] port_present}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]

if {$sdc_mode eq "func"} {
    # PORT STREAM (port_clk)
    # The top allows 450 ps outside its stream inputs and 500 ps outside in_ready. Its port buffer and the few
    # microns of wire to this south edge add about 30 ps, which is counted here as outside delay.
    set_input_delay {*}$port_reference -max 480 $stream_inputs
    set_input_delay {*}$port_reference -min 0 $stream_inputs
    set_output_delay {*}$port_reference -max 530 [get_ports in_ready]
    set_output_delay {*}$port_reference -min 0 [get_ports in_ready]

    # DESCRIPTORS AND CREDIT (core_clk)
    # Both ends are registers. The top needs the larger share for its wire from this north edge to its first stage,
    # so 60% of the core period is outside delay here and the partition keeps 40%.
    set core_share [expr {0.6 * $core_period}]
    set_output_delay {*}$core_reference -max $core_share $core_outputs
    set_output_delay {*}$core_reference -min 0 $core_outputs
    set_input_delay {*}$core_reference -max $core_share [get_ports desc_credit]
    set_input_delay {*}$core_reference -min 0 [get_ports desc_credit]

    # RING (ring_clk)
    # The top allows 2.0 ns outside its ring ports. Its longest ring wire runs from the east partition back to the
    # west edge (about 600 um, 200 ps buffered), so every ring port of the partition takes 2.2 ns outside.
    set_input_delay {*}$ring_reference -max 2200 $ring_inputs
    set_input_delay {*}$ring_reference -min 0 $ring_inputs
    set_output_delay {*}$ring_reference -max 2200 $ring_outputs
    set_output_delay {*}$ring_reference -min 0 $ring_outputs

    # RAW RESETS
    # The resets are asynchronous and bounded in the mode's own file. The delay of 0 on their own clock only keeps
    # every input clocked.
    set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
    set_input_delay {*}$port_reference 0 [get_ports port_rst_n]
    set_input_delay {*}$ring_reference 0 [get_ports ring_rst_n]

    # SCAN (core_clk)
    # The top gives its scan ports 20% of the clock period. Its wire from the west edge to the farthest partition
    # adds up to 200 ps, so the scan ports here take 20% of the core period plus 200 ps.
    set scan_share [expr {0.2 * $core_period + 200}]
    set_input_delay {*}$core_reference -max $scan_share $scan_inputs
    set_input_delay {*}$core_reference -min 0 $scan_inputs
    set_output_delay {*}$core_reference -max $scan_share [get_ports {scan_out[*]}]
    set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]
} else {
    # SHIFT PORTS
    # In shift the top gives every port 20% of the 10 ns period (2.0 ns). Its longest wire to a partition adds up
    # to 200 ps, so every port here takes 2.2 ns outside, on the clock of its own domain.
    set shift_share [expr {0.2 * $core_period + 200}]
    set port_side [concat $stream_inputs [get_ports port_rst_n]]
    set core_side [concat [get_ports {desc_credit core_rst_n}] [get_ports {scan_en scan_in[*]}]]
    set ring_side [concat $ring_inputs [get_ports ring_rst_n]]

    set_input_delay {*}$port_reference -max $shift_share $port_side
    set_input_delay {*}$port_reference -min 0 $port_side
    set_output_delay {*}$port_reference -max $shift_share [get_ports in_ready]
    set_output_delay {*}$port_reference -min 0 [get_ports in_ready]

    set_input_delay {*}$core_reference -max $shift_share $core_side
    set_input_delay {*}$core_reference -min 0 $core_side
    set_output_delay {*}$core_reference -max $shift_share [concat $core_outputs [get_ports {scan_out[*]}]]
    set_output_delay {*}$core_reference -min 0 [concat $core_outputs [get_ports {scan_out[*]}]]

    set_input_delay {*}$ring_reference -max $shift_share $ring_side
    set_input_delay {*}$ring_reference -min 0 $ring_side
    set_output_delay {*}$ring_reference -max $shift_share $ring_outputs
    set_output_delay {*}$ring_reference -min 0 $ring_outputs
}
