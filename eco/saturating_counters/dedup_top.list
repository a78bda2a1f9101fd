# Metal-only ECO of dedup_top: cuts and connections by instance and pin, applied by the metal_eco stage.
# Written by scripts/metal_eco_list.py from release 1.3's final DEF; do not edit by hand.
#   cut INSTANCE PIN NET       the pin must be on NET and is taken off it
#   connect INSTANCE PIN NET   the pin is joined to NET (metal_* nets are new)
#   spare INSTANCE MASTER ISLAND X Y TARGET_DISTANCE   a spare cell taken into use

# DROP_COUNT (u_registers.drop_count): +1 a drop, held at 0xFFFF
# metal_drop_ones_0: nor3, bits 0, 1, 2 all ones (drop count)
spare spare_i18_nor31 NOR3x1_ASAP7_75t_R i18 75.438 126.090 38.9
cut spare_i18_nor31 A spare_tie_i18_lo5
connect spare_i18_nor31 A _06207_
cut spare_i18_nor31 B spare_tie_i18_lo5
connect spare_i18_nor31 B _06208_
cut spare_i18_nor31 C spare_tie_i18_lo5
connect spare_i18_nor31 C _06209_
connect spare_i18_nor31 Y metal_drop_ones_0

# metal_drop_ones_1: nor3, bits 3, 4, 5 all ones (drop count)
spare spare_i00_nor30 NOR3x1_ASAP7_75t_R i00 29.646 95.580 55.9
cut spare_i00_nor30 A spare_tie_i00_lo4
connect spare_i00_nor30 A _06210_
cut spare_i00_nor30 B spare_tie_i00_lo4
connect spare_i00_nor30 B _06211_
cut spare_i00_nor30 C spare_tie_i00_lo4
connect spare_i00_nor30 C _06212_
connect spare_i00_nor30 Y metal_drop_ones_1

# metal_drop_ones_2: nor3, bits 6, 7, 8 all ones (drop count)
spare spare_i02_nor30 NOR3x1_ASAP7_75t_R i02 137.322 96.660 59.3
cut spare_i02_nor30 A spare_tie_i02_lo4
connect spare_i02_nor30 A _06213_
cut spare_i02_nor30 B spare_tie_i02_lo4
connect spare_i02_nor30 B _06214_
cut spare_i02_nor30 C spare_tie_i02_lo4
connect spare_i02_nor30 C _06215_
connect spare_i02_nor30 Y metal_drop_ones_2

# metal_drop_ones_3: nor3, bits 9, 10, 11 all ones (drop count)
spare spare_i02_nor31 NOR3x1_ASAP7_75t_R i02 137.970 98.550 59.8
cut spare_i02_nor31 A spare_tie_i02_lo5
connect spare_i02_nor31 A _06216_
cut spare_i02_nor31 B spare_tie_i02_lo5
connect spare_i02_nor31 B _06217_
cut spare_i02_nor31 C spare_tie_i02_lo5
connect spare_i02_nor31 C _06218_
connect spare_i02_nor31 Y metal_drop_ones_3

# metal_drop_ones_4: nor2, a aoi22 with its other inputs left on their ties, bits 12, 13 all ones (drop count)
spare spare_i01_aoi221 AOI22xp5_ASAP7_75t_R i01 82.836 93.690 4.8
cut spare_i01_aoi221 A1 spare_tie_i01_hi3
connect spare_i01_aoi221 A1 _06219_
cut spare_i01_aoi221 B1 spare_tie_i01_hi3
connect spare_i01_aoi221 B1 _06220_
connect spare_i01_aoi221 Y metal_drop_ones_4

# metal_drop_ones_5: nor2, a aoi21 with its other inputs left on their ties, bits 14, 15 all ones (drop count)
spare spare_i01_aoi210 AOI21xp5_ASAP7_75t_R i01 81.594 96.120 7.9
cut spare_i01_aoi210 A1 spare_tie_i01_hi2
connect spare_i01_aoi210 A1 _06221_
cut spare_i01_aoi210 B spare_tie_i01_hi2
connect spare_i01_aoi210 B _06222_
connect spare_i01_aoi210 Y metal_drop_ones_5

# metal_drop_ones_n0: nand3, low where groups 0, 1, 2 are all ones
spare spare_i01_nand31 NAND3x1_ASAP7_75t_R i01 87.264 98.010 8.6
cut spare_i01_nand31 A spare_tie_i01_hi1
connect spare_i01_nand31 A metal_drop_ones_0
cut spare_i01_nand31 B spare_tie_i01_hi1
connect spare_i01_nand31 B metal_drop_ones_1
cut spare_i01_nand31 C spare_tie_i01_hi1
connect spare_i01_nand31 C metal_drop_ones_2
connect spare_i01_nand31 Y metal_drop_ones_n0

# metal_drop_ones_n1: nand3, low where groups 3, 4, 5 are all ones
spare spare_i18_nand31 NAND3x1_ASAP7_75t_R i18 76.356 124.740 42.2
cut spare_i18_nand31 A spare_tie_i18_hi1
connect spare_i18_nand31 A metal_drop_ones_3
cut spare_i18_nand31 B spare_tie_i18_hi1
connect spare_i18_nand31 B metal_drop_ones_4
cut spare_i18_nand31 C spare_tie_i18_hi1
connect spare_i18_nand31 C metal_drop_ones_5
connect spare_i18_nand31 Y metal_drop_ones_n1

# metal_drop_saturated: nor2, a aoi22 with its other inputs left on their ties, high at 0xFFFF
spare spare_i01_aoi220 AOI22xp5_ASAP7_75t_R i01 84.402 92.610 6.5
cut spare_i01_aoi220 A1 spare_tie_i01_hi3
connect spare_i01_aoi220 A1 metal_drop_ones_n0
cut spare_i01_aoi220 B1 spare_tie_i01_hi3
connect spare_i01_aoi220 B1 metal_drop_ones_n1
connect spare_i01_aoi220 Y metal_drop_saturated

# metal_drop_event_n: inv, drop event low
spare spare_i01_inv2 INVx1_ASAP7_75t_R i01 83.484 97.470 25.2
cut spare_i01_inv2 A spare_tie_i01_lo1
connect spare_i01_inv2 A net27036
connect spare_i01_inv2 Y metal_drop_event_n

# metal_drop_event: nor2, a aoi21 with its other inputs left on their ties, drop event and not saturated
spare spare_i01_aoi211 AOI21xp5_ASAP7_75t_R i01 82.080 99.360 25.3
cut spare_i01_aoi211 A1 spare_tie_i01_hi2
connect spare_i01_aoi211 A1 metal_drop_event_n
cut spare_i01_aoi211 B spare_tie_i01_hi2
connect spare_i01_aoi211 B metal_drop_saturated
connect spare_i01_aoi211 Y metal_drop_event
# the event input of the clock gate's enable OR2
cut remap27370 B net27036
connect remap27370 B metal_drop_event

# LATE_COUNT (u_registers.late_count): +1 a late release, held at 0xFFFF
# metal_late_ones_0: nor3, bits 0, 1, 2 all ones (late count)
spare spare_i20_nor31 NOR3x1_ASAP7_75t_R i20 118.854 126.090 60.7
cut spare_i20_nor31 A spare_tie_i20_lo5
connect spare_i20_nor31 A _00365_
cut spare_i20_nor31 B spare_tie_i20_lo5
connect spare_i20_nor31 B _00366_
cut spare_i20_nor31 C spare_tie_i20_lo5
connect spare_i20_nor31 C _00367_
connect spare_i20_nor31 Y metal_late_ones_0

# metal_late_ones_1: nor3, bits 3, 4, 5 all ones (late count)
spare spare_i00_nor31 NOR3x1_ASAP7_75t_R i00 27.972 96.660 59.9
cut spare_i00_nor31 A spare_tie_i00_lo5
connect spare_i00_nor31 A _00368_
cut spare_i00_nor31 B spare_tie_i00_lo5
connect spare_i00_nor31 B _00369_
cut spare_i00_nor31 C spare_tie_i00_lo5
connect spare_i00_nor31 C _00370_
connect spare_i00_nor31 Y metal_late_ones_1

# metal_late_ones_2: nor3, bits 6, 7, 8 all ones (late count)
spare spare_i19_nor30 NOR3x1_ASAP7_75t_R i19 76.680 158.490 69.3
cut spare_i19_nor30 A spare_tie_i19_lo4
connect spare_i19_nor30 A _00371_
cut spare_i19_nor30 B spare_tie_i19_lo4
connect spare_i19_nor30 B _00372_
cut spare_i19_nor30 C spare_tie_i19_lo4
connect spare_i19_nor30 C _00373_
connect spare_i19_nor30 Y metal_late_ones_2

# metal_late_ones_3: nor3, bits 9, 10, 11 all ones (late count)
spare spare_i19_nor31 NOR3x1_ASAP7_75t_R i19 75.762 160.380 68.7
cut spare_i19_nor31 A spare_tie_i19_lo5
connect spare_i19_nor31 A _00374_
cut spare_i19_nor31 B spare_tie_i19_lo5
connect spare_i19_nor31 B _00375_
cut spare_i19_nor31 C spare_tie_i19_lo5
connect spare_i19_nor31 C _00376_
connect spare_i19_nor31 Y metal_late_ones_3

# metal_late_ones_4: nor2, bits 12, 13 all ones (late count)
spare spare_i18_nor22 NOR2xp67_ASAP7_75t_R i18 76.788 125.280 31.6
cut spare_i18_nor22 A spare_tie_i18_lo4
connect spare_i18_nor22 A _00377_
cut spare_i18_nor22 B spare_tie_i18_lo4
connect spare_i18_nor22 B _00378_
connect spare_i18_nor22 Y metal_late_ones_4

# metal_late_ones_5: nor2, bits 14, 15 all ones (late count)
spare spare_i18_nor23 NOR2xp67_ASAP7_75t_R i18 76.518 125.550 31.4
cut spare_i18_nor23 A spare_tie_i18_lo4
connect spare_i18_nor23 A _00379_
cut spare_i18_nor23 B spare_tie_i18_lo4
connect spare_i18_nor23 B _00380_
connect spare_i18_nor23 Y metal_late_ones_5

# metal_late_ones_n0: nand3, low where groups 0, 1, 2 are all ones
spare spare_i18_nand30 NAND3x1_ASAP7_75t_R i18 75.924 125.280 42.4
cut spare_i18_nand30 A spare_tie_i18_hi1
connect spare_i18_nand30 A metal_late_ones_0
cut spare_i18_nand30 B spare_tie_i18_hi1
connect spare_i18_nand30 B metal_late_ones_1
cut spare_i18_nand30 C spare_tie_i18_hi1
connect spare_i18_nand30 C metal_late_ones_2
connect spare_i18_nand30 Y metal_late_ones_n0

# metal_late_ones_n1: nand3, low where groups 3, 4, 5 are all ones
spare spare_i00_nand30 NAND3x1_ASAP7_75t_R i00 30.294 95.850 52.5
cut spare_i00_nand30 A spare_tie_i00_hi1
connect spare_i00_nand30 A metal_late_ones_3
cut spare_i00_nand30 B spare_tie_i00_hi1
connect spare_i00_nand30 B metal_late_ones_4
cut spare_i00_nand30 C spare_tie_i00_hi1
connect spare_i00_nand30 C metal_late_ones_5
connect spare_i00_nand30 Y metal_late_ones_n1

# metal_late_event: inv, late_event
spare spare_i01_inv0 INVx1_ASAP7_75t_R i01 83.592 96.930 10.6
cut spare_i01_inv0 A spare_tie_i01_lo1
connect spare_i01_inv0 A net23731
connect spare_i01_inv0 Y metal_late_event

# metal_late_idle: oai21, late_event's QN or all ones
spare spare_i01_oai211 OAI21xp5_ASAP7_75t_R i01 82.188 95.580 13.4
cut spare_i01_oai211 A1 spare_tie_i01_lo6
connect spare_i01_oai211 A1 metal_late_ones_n0
cut spare_i01_oai211 A2 spare_tie_i01_lo6
connect spare_i01_oai211 A2 metal_late_ones_n1
cut spare_i01_oai211 B spare_tie_i01_lo6
connect spare_i01_oai211 B metal_late_event
connect spare_i01_oai211 Y metal_late_idle
# late_event for the count's increment
cut _38439_ A net23731
connect _38439_ A metal_late_idle
# bit 0's carry term of the increment
cut _38441_ A net23731
connect _38441_ A metal_late_idle

# AGED_COUNT (u_registers.aged_count): + ways cleared, 0xFFFF when the sum would pass it
# metal_aged_ones_0: nor3, bits 3, 4, 5 all ones (aged count bits 15..3)
spare spare_i01_nor31 NOR3x1_ASAP7_75t_R i01 86.670 98.550 9.2
cut spare_i01_nor31 A spare_tie_i01_lo5
connect spare_i01_nor31 A _06226_
cut spare_i01_nor31 B spare_tie_i01_lo5
connect spare_i01_nor31 B _06227_
cut spare_i01_nor31 C spare_tie_i01_lo5
connect spare_i01_nor31 C _06228_
connect spare_i01_nor31 Y metal_aged_ones_0

# metal_aged_ones_1: nor3, bits 6, 7, 8 all ones (aged count bits 15..3)
spare spare_i01_nor30 NOR3x1_ASAP7_75t_R i01 85.698 95.040 8.1
cut spare_i01_nor30 A spare_tie_i01_lo4
connect spare_i01_nor30 A _06229_
cut spare_i01_nor30 B spare_tie_i01_lo4
connect spare_i01_nor30 B _06230_
cut spare_i01_nor30 C spare_tie_i01_lo4
connect spare_i01_nor30 C _06231_
connect spare_i01_nor30 Y metal_aged_ones_1

# metal_aged_ones_2: nor3, bits 9, 10, 11 all ones (aged count bits 15..3)
spare spare_i18_nor30 NOR3x1_ASAP7_75t_R i18 76.680 125.010 44.8
cut spare_i18_nor30 A spare_tie_i18_lo4
connect spare_i18_nor30 A _06232_
cut spare_i18_nor30 B spare_tie_i18_lo4
connect spare_i18_nor30 B _06233_
cut spare_i18_nor30 C spare_tie_i18_lo4
connect spare_i18_nor30 C _06234_
connect spare_i18_nor30 Y metal_aged_ones_2

# metal_aged_ones_3: nor2, bits 12, 13 all ones (aged count bits 15..3)
spare spare_i01_nor23 NOR2xp67_ASAP7_75t_R i01 86.508 95.850 6.5
cut spare_i01_nor23 A spare_tie_i01_lo4
connect spare_i01_nor23 A _06235_
cut spare_i01_nor23 B spare_tie_i01_lo4
connect spare_i01_nor23 B _06236_
connect spare_i01_nor23 Y metal_aged_ones_3

# metal_aged_ones_4: nor2, bits 14, 15 all ones (aged count bits 15..3)
spare spare_i01_nor20 NOR2xp67_ASAP7_75t_R i01 86.292 98.550 9.1
cut spare_i01_nor20 A spare_tie_i01_lo3
connect spare_i01_nor20 A _06237_
cut spare_i01_nor20 B spare_tie_i01_lo3
connect spare_i01_nor20 B _06238_
connect spare_i01_nor20 Y metal_aged_ones_4

# metal_aged_ones_n0: nand3, low where groups 0, 1, 2 are all ones
spare spare_i01_nand30 NAND3x1_ASAP7_75t_R i01 88.398 95.040 6.3
cut spare_i01_nand30 A spare_tie_i01_hi1
connect spare_i01_nand30 A metal_aged_ones_0
cut spare_i01_nand30 B spare_tie_i01_hi1
connect spare_i01_nand30 B metal_aged_ones_1
cut spare_i01_nand30 C spare_tie_i01_hi1
connect spare_i01_nand30 C metal_aged_ones_2
connect spare_i01_nand30 Y metal_aged_ones_n0

# metal_aged_ones_n1: nand2, low where groups 3, 4 are all ones
spare spare_i01_nand20 NAND2xp5_ASAP7_75t_R i01 82.512 95.580 11.3
cut spare_i01_nand20 A spare_tie_i01_hi0
connect spare_i01_nand20 A metal_aged_ones_3
cut spare_i01_nand20 B spare_tie_i01_hi0
connect spare_i01_nand20 B metal_aged_ones_4
connect spare_i01_nand20 Y metal_aged_ones_n1

# metal_aged_upper_ones: nor2, bits 15 to 3 all ones
spare spare_i01_nor22 NOR2xp67_ASAP7_75t_R i01 86.616 96.120 8.9
cut spare_i01_nor22 A spare_tie_i01_lo4
connect spare_i01_nor22 A metal_aged_ones_n0
cut spare_i01_nor22 B spare_tie_i01_lo4
connect spare_i01_nor22 B metal_aged_ones_n1
connect spare_i01_nor22 Y metal_aged_upper_ones

# metal_aged_carry: nor2, carry into bit 3, killed where bits 15 to 3 are all ones
spare spare_i01_nor21 NOR2xp67_ASAP7_75t_R i01 86.886 98.010 10.2
cut spare_i01_nor21 A spare_tie_i01_lo3
connect spare_i01_nor21 A _31065_
cut spare_i01_nor21 B spare_tie_i01_lo3
connect spare_i01_nor21 B metal_aged_upper_ones
connect spare_i01_nor21 Y metal_aged_carry
# bit 3's next state
cut _52082_ A1 _31068_
connect _52082_ A1 metal_aged_carry
# carry into bit 5
cut _52083_ C _31068_
connect _52083_ C metal_aged_carry

# metal_aged_carry_4_n: nand2, a oai21 with its other inputs left on their ties, no carry into bit 4, from the killed carry and bit 3
spare spare_i01_oai210 OAI21xp5_ASAP7_75t_R i01 86.940 96.660 11.1
cut spare_i01_oai210 A1 spare_tie_i01_lo5
connect spare_i01_oai210 A1 metal_aged_carry
cut spare_i01_oai210 B spare_tie_i01_lo5
connect spare_i01_oai210 B _30990_
connect spare_i01_oai210 Y metal_aged_carry_4_n
# bit 3's next state
cut _52082_ B _31069_
connect _52082_ B metal_aged_carry_4_n
# bit 4's next state
cut _52084_ A2 _31069_
connect _52084_ A2 metal_aged_carry_4_n
# carry chain above bit 4
cut _52085_ A _31069_
connect _52085_ A metal_aged_carry_4_n

# metal_aged_force_n: nand3, low on overflow outside reset
spare spare_i02_nand31 NAND3x1_ASAP7_75t_R i02 138.294 94.500 45.3
cut spare_i02_nand31 A spare_tie_i02_hi1
connect spare_i02_nand31 A _31068_
cut spare_i02_nand31 B spare_tie_i02_hi1
connect spare_i02_nand31 B metal_aged_upper_ones
cut spare_i02_nand31 C spare_tie_i02_hi1
connect spare_i02_nand31 C net9465
connect spare_i02_nand31 Y metal_aged_force_n

# metal_aged_next_0_n: inv, bit 0's next state low
spare spare_i01_inv1 INVx1_ASAP7_75t_R i01 83.376 96.930 16.7
cut spare_i01_inv1 A spare_tie_i01_lo1
connect spare_i01_inv1 A _31061_
connect spare_i01_inv1 Y metal_aged_next_0_n

# metal_aged_next_0: nand2, bit 0's next state, forced high on overflow
spare spare_i01_nand21 NAND2xp5_ASAP7_75t_R i01 82.350 95.040 19.7
cut spare_i01_nand21 A spare_tie_i01_hi0
connect spare_i01_nand21 A metal_aged_next_0_n
cut spare_i01_nand21 B spare_tie_i01_hi0
connect spare_i01_nand21 B metal_aged_force_n
connect spare_i01_nand21 Y metal_aged_next_0
# aged_count[0]'s next state
cut u_registers.aged_count[0]$_SDFFE_PP0P_ D _31061_
connect u_registers.aged_count[0]$_SDFFE_PP0P_ D metal_aged_next_0

# metal_aged_next_1_n: inv, a xnor2 with its other inputs left on their ties, bit 1's next state low
spare spare_i01_xnor21 XNOR2xp5_ASAP7_75t_R i01 88.290 94.500 14.4
cut spare_i01_xnor21 A spare_tie_i01_lo8
connect spare_i01_xnor21 A _31064_
connect spare_i01_xnor21 Y metal_aged_next_1_n

# metal_aged_next_1: nand2, bit 1's next state, forced high on overflow
spare spare_i01_nand22 NAND2xp5_ASAP7_75t_R i01 81.648 95.580 20.0
cut spare_i01_nand22 A spare_tie_i01_hi0
connect spare_i01_nand22 A metal_aged_next_1_n
cut spare_i01_nand22 B spare_tie_i01_hi0
connect spare_i01_nand22 B metal_aged_force_n
connect spare_i01_nand22 Y metal_aged_next_1
# aged_count[1]'s next state
cut u_registers.aged_count[1]$_SDFFE_PP0P_ D _31064_
connect u_registers.aged_count[1]$_SDFFE_PP0P_ D metal_aged_next_1

# metal_aged_next_2_n: inv, bit 2's next state low
spare spare_i01_inv3 INVx1_ASAP7_75t_R i01 83.646 95.580 15.8
cut spare_i01_inv3 A spare_tie_i01_lo1
connect spare_i01_inv3 A _31067_
connect spare_i01_inv3 Y metal_aged_next_2_n

# metal_aged_next_2: nand2, bit 2's next state, forced high on overflow
spare spare_i01_nand23 NAND2xp5_ASAP7_75t_R i01 82.674 94.500 17.8
cut spare_i01_nand23 A spare_tie_i01_hi0
connect spare_i01_nand23 A metal_aged_next_2_n
cut spare_i01_nand23 B spare_tie_i01_hi0
connect spare_i01_nand23 B metal_aged_force_n
connect spare_i01_nand23 Y metal_aged_next_2
# aged_count[2]'s next state
cut u_registers.aged_count[2]$_SDFFE_PP0P_ D _31067_
connect u_registers.aged_count[2]$_SDFFE_PP0P_ D metal_aged_next_2
