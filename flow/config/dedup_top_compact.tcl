# COMPACT TOP (release 1.2)
# Read after dedup_top.tcl: the same top in a smaller outline. The width stays that of the four partitions in a row;
# the table becomes one row of eight bank clusters, banks 0 to 7 west to east, so the core loses one row of
# clusters and the gap between the rows. LOOKUP_CENTRE (make) picks the room for the lookup centre: north, a band
# between the bank row and the north edge that holds it and the decision logic; column (the release), a column in
# the middle of the row, made by narrowing every cluster's logic channel, with only the decision logic in the band
# above; slot, clusters of 1.1's shape with the narrow column that the row leaves between banks 3 and 4.
set lookup_centre [expr {[info exists ::env(LOOKUP_CENTRE)] ? $::env(LOOKUP_CENTRE) : "column"}]

set table_rows 1
set table_columns 8
set table_row_gap 0.0
set cluster_gap 8.64                   ;# two macro halos between neighbouring clusters
switch $lookup_centre {
    north {
        set cluster_channel 27.0
        set decision_band 40.0         ;# lookup centre (L1 copies, end of the L3 tree, L4, L5) and decision queue
    }
    column {
        set cluster_channel 18.0
        set centre_column 80.0         ;# between banks 3 and 4, in place of their gap
        set decision_band 20.0         ;# decision queue alone
    }
    slot {
        set cluster_channel 27.0
        set centre_column 27.0         ;# what the row leaves with clusters of the 1.1 shape
        set decision_band 20.0
    }
    default {
        error "LOOKUP_CENTRE must be north, column or slot, not $lookup_centre"
    }
}

# MACRO PINS
set pin_via_clearance 0.018            ;# M5 tracks kept off the macro pins, as at every macro of the 1.1 table

# CLOCK TREE
set cts_macro_clock core_clk
set cts_macro_lead 0.0                 ;# ps ahead of the mean register arrival
set cts_macro_tolerance 10.0           ;# ps from the target that a bank may keep
set cts_macro_reach 150.0              ;# um from a moved clock load to the tree net it may take
# The partitions' shift padding was sized for the clock arrivals of release 1.1, so core_clk and ring_clk must
# reach each partition no later, counted from its port clock, than in the routed 1.1 top. The port clocks come
# straight from their pins as in 1.1, so the limits are 1.1's routed arrivals at the slow corner (run r13:
# core_clk 224.9, 234.3, 232.6 and 225.4 ps, ring_clk 205.9, 200.3, 209.9 and 214.3 ps) plus 5 ps. Placement
# estimates read these pins 10 ps or more over their routed arrival.
set cts_partition_clock_margin 5.0     ;# ps below the limit when a pin moves
set cts_partition_clock_limits {
    u_port0 {core_clk 229.9 ring_clk 210.9}
    u_port1 {core_clk 239.3 ring_clk 205.3}
    u_port2 {core_clk 237.6 ring_clk 214.9}
    u_port3 {core_clk 230.4 ring_clk 219.3}
}
set cts_root_at_port {core_clk ring_clk}
# The centre column's local drivers sat up to 42 ps ahead of the mean with no later tree net within the top's
# 40 um, which left the top's core_clk skew at 69.7 ps; they may look twice as far.
set cts_port_leaf_reach 80.0

# ECO
set eco_slew_ports {scan_en}           ;# the routed scan_en tree reached 418 ps at a bank's flops
