# FLOORPLAN
set core_utilization 0.66             ;# cells and macros over the core, from the synthesized netlist
set aspect_ratio 1.25                 ;# core width over height
set core_margin 2.16                  ;# die edge to core, each side
set utilization_range {0.60 0.82}     ;# placed design, taps and repair buffers included
set place_site asap7sc7p5t

# MACROS
set queue_macro_master fakeregfile_128x64
set queue_macro_order {*sig_ram* *meta_ram*} ;# north to south along the east edge
set macro_orientation {*sig_ram* R0 *meta_ram* R0}
set macro_pin_tracks {M3 0.021 M5 0.030} ;# pin centre past a track, as in the column that routed cleanly
set macro_halo 2.16                   ;# rows are cut this far around every macro
set macro_channel 6.0                 ;# band on the pin edge held at reduced density
set macro_channel_density 40

# PINS
set pin_sides {
    south {in_data[0-511] in_valid in_sop in_eop in_empty* in_l3_offset* in_l4_offset* in_hdr_kind*
           port_clk port_rst_n in_ready in_timestamp* in_data[512-1023]}
    north {scan_in* scan_en desc_credit desc_valid desc_signature* desc_timestamp* desc_handle*
           core_clk core_rst_n wmark_valid wmark_time* port_present scan_out*}
    west  {ring_clk ring_rst_n ring_in_valid ring_in_data*}
    east  {ring_out_valid ring_out_data*}
}
set pin_layers {south M5 north M5 west M4 east M4}
set pin_corner_keepout 3.0

# POWER
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pdn_pin_layers {M6}
set pdn_straps {
    M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}

# SCAN
set scan_chain_count 16
set scan_chain_limit 1000
set scan_band_height 10.8             ;# serpentine band used to order flops by location
set lockup_master DLLx1_ASAP7_75t_R
set sync_first_stage_pattern {*stage1_q*}
set scan_port_clock core_clk          ;# clock of the scan ports in the functional mode

# PLACEMENT
set place_density 0.72
set max_fanout 24
set port_buffers 1                    ;# a buffer at every switching port, for the top's wires
set port_buffer_cell BUFx4_ASAP7_75t_R ;# kept as placed: repair must not shrink it or move the port's load inward
set dont_use_cells {*x1p*_ASAP7* *xp33_ASAP7* DFFHQx4* DLL*}  ;# DFFHQx4 has no scan twin

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 60
set cts_macro_buffer BUFx4_ASAP7_75t_L ;# drives the clock pins of one macro
set cts_insertion_target {core_clk 650 port_clk 380 ring_clk 650}

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set layer_adjustment 0.25
set hold_margin 15                    ;# routed hold read about 13 ps below the global-route estimate
set setup_margin 0

# FINAL
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# ECO
set eco_repairs {slew shift_hold}      ;# slew on routed wires, then hold with the shift constraints
set eco_hold_margin 15                 ;# flat timing read hold inside the partition up to 10 ps worse than alone
