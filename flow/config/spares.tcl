# SPARE CELLS (release 1.3)
# Read by the spares stage and the spare report, after the level's own settings. Every master is the regular-Vt
# twin of one that the flow places, the flavour that hold repair uses most at both levels.

# ISLAND MIX
# function master count tie: each input of a spare is tied to the constant named last.
set spare_mix {
    sdff  SDFHx1_ASAP7_75t_R    2 low
    icg   ICGx1_ASAP7_75t_R     1 low
    inv   INVx1_ASAP7_75t_R     4 low
    buf   BUFx2_ASAP7_75t_R     2 low
    bufx4 BUFx4_ASAP7_75t_R     2 low
    hold  HB1xp67_ASAP7_75t_R   8 low
    nand2 NAND2xp5_ASAP7_75t_R  4 high
    nor2  NOR2xp67_ASAP7_75t_R  4 low
    nand3 NAND3x1_ASAP7_75t_R   2 high
    nor3  NOR3x1_ASAP7_75t_R    2 low
    aoi21 AOI21xp5_ASAP7_75t_R  2 high
    oai21 OAI21xp5_ASAP7_75t_R  2 low
    aoi22 AOI22xp5_ASAP7_75t_R  2 high
    oai22 OAI22xp5_ASAP7_75t_R  2 low
    xor2  XOR2xp5_ASAP7_75t_R   2 low
    xnor2 XNOR2xp5_ASAP7_75t_R  2 low
}
set spare_tie_masters {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}
set spare_tie_fanout 8                 ;# spare inputs on one tie cell, which sits among them
set spare_hold_master HB1xp67_ASAP7_75t_R
set spare_hold_cluster 8               ;# hold-repair buffers beside each crossing
set spare_hold_reach 15.0              ;# um from the crossing's registers

# PLACEMENT
# An island's cells go into free sites of a box of about 10 x 10 um. Where its box has too few, the box moves
# outward in steps until they fit, and the stage reports the move.
set spare_box 10.0
set spare_box_step 2.0
set spare_root_keepout 5.0             ;# um around a clock's root buffer
# The rows right in front of a macro's pin edge, beyond its halo, hold its input hold buffers and stay free. The
# rest of a pin channel may take an island: at the partition the east logic next to the channel is full.
set spare_pin_keepout 2.16

# LEVELS
# reach: um (Manhattan) from every standard-cell register to the centre of an island.
# crossings: the register groups where shift hold binds, by instance name.
dict set spare_level dedup_port {
    reach 30.0
    crossings {
        configuration {u_registers.u_config_sync.request_q* u_registers.u_config_sync.held_q*
                       u_registers.u_config_sync.u_request_sync.* u_registers.u_config_sync.destination_*}
        counters      {u_registers.u_config_sync.return_held_q* u_registers.u_config_sync.source_return*
                       u_registers.u_config_sync.acknowledge_q* u_registers.u_config_sync.u_acknowledge_sync.*}
        ring_node     {u_registers.u_ring_node.*}
    }
}
dict set spare_level dedup_top {
    reach 40.0
    crossings {
        configuration {u_registers.u_crossing.request_q* u_registers.u_crossing.held_q*
                       u_registers.u_crossing.u_request_sync.* u_registers.u_crossing.destination_*}
        counters      {u_registers.u_crossing.return_held_q* u_registers.u_crossing.source_return*
                       u_registers.u_crossing.acknowledge_q* u_registers.u_crossing.u_acknowledge_sync.*}
        ring_node     {u_registers.u_node.*}
    }
}
