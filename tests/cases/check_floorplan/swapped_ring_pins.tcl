source [file join [file dirname [info script]] .. .. .. flow config dedup_port.tcl]

# Ring input and output trade edges.
dict set pin_sides west {ring_out_valid ring_out_data*}
dict set pin_sides east {ring_clk ring_rst_n ring_in_valid ring_in_data*}
