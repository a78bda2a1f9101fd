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
