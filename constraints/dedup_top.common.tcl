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
set ports {0 1 2 3}

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach port $ports {
    create_clock -name port${port}_clk -period $port_period [get_ports port${port}_clk]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {port0_clk port1_clk port2_clk port3_clk}]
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

# The table macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICAL
if {![info exists ::port_driver] || $::port_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

proc stream_inputs {port} {
    set names {}
    foreach field {valid data[*] sop eop empty[*] timestamp[*] l3_offset[*] l4_offset[*] hdr_kind[*]} {
        lappend names port${port}_in_$field
    }
    return $names
}

set decision_outputs [get_ports {dec_valid dec_port[*] dec_handle[*] dec_drop dec_signature[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

if {$sdc_mode eq "func"} {
    # PORT STREAMS (port0_clk to port3_clk)
    foreach port $ports {
        set reference [at_mean_arrival port${port}_clk]
        set stream_inputs [get_ports [stream_inputs $port]]
        set_input_delay {*}$reference -max 450 $stream_inputs
        set_input_delay {*}$reference -min 0 $stream_inputs
        set_output_delay {*}$reference -max 500 [get_ports port${port}_in_ready]
        set_output_delay {*}$reference -min 0 [get_ports port${port}_in_ready]
    }

    # DECISIONS (core_clk)
    set_input_delay {*}$core_reference -max 300 [get_ports dec_ready]
    set_input_delay {*}$core_reference -min 0 [get_ports dec_ready]
    set_output_delay {*}$core_reference -max 370 $decision_outputs
    set_output_delay {*}$core_reference -min 0 $decision_outputs

    # RING (ring_clk)
    set_input_delay {*}$ring_reference -max 2000 $ring_inputs
    set_input_delay {*}$ring_reference -min 0 $ring_inputs
    set_output_delay {*}$ring_reference -max 2000 $ring_outputs
    set_output_delay {*}$ring_reference -min 0 $ring_outputs

    # RAW RESETS
    # The resets are asynchronous and bounded in the mode's own file. The delay of 0 on their own clock only keeps
    # every input clocked.
    set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
    set_input_delay {*}$ring_reference 0 [get_ports ring_rst_n]
    foreach port $ports {
        set_input_delay {*}[at_mean_arrival port${port}_clk] 0 [get_ports port${port}_rst_n]
    }

    # SCAN (core_clk)
    set scan_share [expr {0.2 * $core_period}]
    set_input_delay {*}$core_reference -max $scan_share [get_ports {scan_en scan_in[*]}]
    set_input_delay {*}$core_reference -min 0 [get_ports {scan_en scan_in[*]}]
    set_output_delay {*}$core_reference -max $scan_share [get_ports {scan_out[*]}]
    set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]
} else {
    # SHIFT PORTS
    set shift_share [expr {0.2 * $core_period}]
    foreach port $ports {
        set reference [at_mean_arrival port${port}_clk]
        set port_side [get_ports [concat [stream_inputs $port] port${port}_rst_n]]
        set_input_delay {*}$reference -max $shift_share $port_side
        set_input_delay {*}$reference -min 0 $port_side
        set_output_delay {*}$reference -max $shift_share [get_ports port${port}_in_ready]
        set_output_delay {*}$reference -min 0 [get_ports port${port}_in_ready]
    }

    set core_side [get_ports {core_rst_n dec_ready scan_en scan_in[*]}]
    set_input_delay {*}$core_reference -max $shift_share $core_side
    set_input_delay {*}$core_reference -min 0 $core_side
    set_output_delay {*}$core_reference -max $shift_share [concat $decision_outputs [get_ports {scan_out[*]}]]
    set_output_delay {*}$core_reference -min 0 [concat $decision_outputs [get_ports {scan_out[*]}]]

    set ring_side [concat $ring_inputs [get_ports ring_rst_n]]
    set_input_delay {*}$ring_reference -max $shift_share $ring_side
    set_input_delay {*}$ring_reference -min 0 $ring_side
    set_output_delay {*}$ring_reference -max $shift_share $ring_outputs
    set_output_delay {*}$ring_reference -min 0 $ring_outputs
}
