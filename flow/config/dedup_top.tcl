# FLOORPLAN
set block_master dedup_port
set block_pattern {u_port[0-9]}       ;# west to east by the number in the name
set block_channel 8.64                ;# between partitions, at most 10 um
set block_side_space 4.32             ;# core edge to the outer partitions
set merge_band 25.92                  ;# link stages, queues and merge above the partitions
set table_row_gap 21.6                ;# lookup pipeline between the two rows of bank clusters
set decision_band 17.28               ;# decision queue along the north edge
set core_margin 2.16
set utilization_range {0.35 0.85}
set place_site asap7sc7p5t

# MACROS
# Bank b of u_lookup sits in row b/4 and column b%4. In each cluster the ways face each other across a logic
# channel: ways 0 and 2 on the west in MY, ways 1 and 3 on the east in R0.
set table_macro_master fakeregfile_128x64
set table_bank_pattern {g_bank\\?\[([0-9]+)\\?\]} ;# names may carry escaped brackets
set table_way_pattern {g_way\\?\[([0-9]+)\\?\]}
set cluster_channel 27.0               ;# four columns of 210 macro pins face this channel
set cluster_gap 30.24
set table_way_orientation {0 MY 1 R0 2 MY 3 R0}
set macro_orientation {u_port* R0}
set macro_halo 4.32                     ;# rows are cut this far around macros and partitions
set macro_channel_density 40

# PINS
# The stream pins of each partition are placed straight below its own pins on the south edge. The partitions'
# scan pins sit at the east end of their north edges and get a fifth of the core period (plus the shares that
# the partitions keep) across the die: the chains of u_port2 and u_port3 end on the east edge, the farthest
# partition lowest, and those of u_port0 and u_port1 lowest on the west edge, the farthest partition first.
# From u_port3 to the west edge the chain ends missed by up to 20 ps after routing. dec_ready has 300 ps of the
# period outside and feeds clock gates, so the decision pins are kept together with it in the middle. A pin
# goes to the first side whose patterns name it.
set pin_sides {
    south {port*_clk port*_rst_n port*_in_*}
    north {dec_signature[0-31] dec_valid dec_ready dec_drop dec_port* dec_handle* dec_signature[32-63]}
    east  {scan_in[42-57] scan_out[42-57] scan_in[58-73] scan_out[58-73]}
    west  {scan_in[26-41] scan_out[26-41] scan_in[10-25] scan_out[10-25]
           core_clk core_rst_n ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*
           scan_en scan_in* scan_out*}
}
set pin_layers {south M5 north M5 west M4 east M4}
set east_pin_span 30.0               ;# scan pins of u_port2 and u_port3, just above them
set decision_pin_span 160.0           ;# centred on the north edge, over the decision queue
set pin_corner_keepout 3.0

# POWER
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pdn_pin_layers {M7}
# The 32 table macros draw 2 mW each through their M4 bars into the M5 straps, so M5 is twice as dense and M6
# twice as wide as in the partition: with the partition's straps the top dropped 2.5% at the table.
set pdn_straps {
    M5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
    M6 {width 0.576 spacing 0.096 pitch 5.4 offset 0.513}
    M7 {width 0.544 spacing 0.128 pitch 10.8 offset 1.0}
}
set pdn_m7_cut_pitch {0.34 0.08}
# Each partition's current enters its M6 supply pins at their middle and runs along them to the nearest M7
# crossing, so the drop read at a partition followed how far the nearest M7 strap happened to pass its middle
# (0.5% at u_port0, 1.8% at u_port3). The M7 pitch is therefore a twelfth of the partitions' pitch (9.126 um for
# 109.512), placed so that a pair of straps stands astride the middle of every partition; the pitch and offset
# given under pdn_straps are replaced by these.
set m7_straps_per_partition 12
set m7_offset_origin -0.272             ;# pdngen draws each pair VSS first; this centres the pair's gap on the middle

# SCAN
set scan_chain_count 10
set scan_chain_limit 1000
set scan_band_height 10.8
set lockup_master DLLx1_ASAP7_75t_R
set sync_first_stage_pattern {*stage1_q*}
set scan_port_clock core_clk          ;# clock of the scan ports in the functional mode
set scan_chain_port_ends 1            ;# chains start and end at the flops nearest their scan pins

# PLACEMENT
set place_density 0.70
set place_timing_repair 1
set max_fanout 24
set port_buffers logic                ;# a buffer at each port whose net reaches the top's own cells; the ports that
                                      ;# go only into partition pins meet the partition's own port buffer there
set port_buffer_cell BUFx4_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp33_ASAP7* DFFHQx4* DLL*}  ;# DFFHQx4 has no scan twin
# The tree builder sized gates up to ICGx8DC, whose clock pin loads the leaf almost three times as much as ICGx5
# (5.6 fF against 2.1): a leaf with 19 such gates reached 140 ps of slew and came 100 ps late.
lappend dont_use_cells ICGx*DC_ASAP7*

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 60
set cts_macro_buffer BUFx12f_ASAP7_75t_L ;# drives the clock pins of one macro
set cts_macro_buffer_gap 3.0           ;# um past the halo: two of these at a row's end beside the halo drew the
                                      ;# worst static drop of the die (10.5 mV on VDD)
set cts_insertion_target {core_clk 650 ring_clk 650}
set cts_leaf_clocks {core_clk}         ;# each register under its own gate or a leaf buffer placed with it
set cts_leaf_buffer BUFx12f_ASAP7_75t_L  ;# near a gate's delay at six registers; BUFx6f came 10 ps later
set cts_leaf_size 6                    ;# registers a leaf, about a gate's own count
set cts_leaf_span 10.0                 ;# um
set cts_gate_reach 30.0                 ;# um from a gate to its farthest register
set cts_port_register_limit 15         ;# ps from the mean arrival, of 33.9 that sign-off allows
set cts_port_leaf_reach 40.0           ;# um to the tree net that a port leaf may move to
set cts_port_leaf_rounds 3              ;# a leaf still beyond the limit moves again
set cts_group_limit 20                 ;# ps from the mean arrival beyond which a local driver moves
set cts_branch_span 20.0               ;# um, a late cluster's drivers from its latest
set cts_branch_size 8                  ;# drivers on one branch buffer
set cts_branch_reach 60.0              ;# um to the tree nets that a branch may hang on
set cts_branch_candidates 6            ;# nearest such nets tried

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set layer_adjustment 0.25
set hold_margin 15                    ;# routed hold read about 13 ps below the global-route estimate
set setup_margin 15                  ;# routed setup read up to 45 ps below the global-route repair

# FINAL
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# ECO
# The routed top of release 1.5 missed func setup by 13.0 ps on the lookup's L4 loop, so the setup_eco stage
# repairs setup in func first and this stage starts from its result.
set eco_start 5_2_setup
set eco_setup_margin 10               ;# on extracted wires sign-off read within a few ps
set eco_repairs {shift_hold}           ;# the ring handshake's held words in shift; a slew repair here buffered 406
                                      ;# long wires and cost 45 ps of setup
set eco_hold_margin 10
