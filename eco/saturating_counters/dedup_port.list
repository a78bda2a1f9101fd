# Metal-only ECO of dedup_port: cuts and connections by instance and pin, applied by the metal_eco stage.
# Written by scripts/metal_eco_list.py from release 1.3's final DEF; do not edit by hand.
#   cut INSTANCE PIN NET       the pin must be on NET and is taken off it
#   connect INSTANCE PIN NET   the pin is joined to NET (metal_* nets are new)
#   spare INSTANCE MASTER ISLAND X Y TARGET_DISTANCE   a spare cell taken into use

# STALL_COUNT (u_input.stall_count_q): +1 a stalled cycle, held at 0xFFFF
# metal_stall_ones_0: nor3, bits 0, 1, 2 all ones (stall count)
spare spare_i10_nor30 NOR3x1_ASAP7_75t_R i10 56.430 54.540 15.1
cut spare_i10_nor30 A spare_tie_i10_lo4
connect spare_i10_nor30 A _00020_
cut spare_i10_nor30 B spare_tie_i10_lo4
connect spare_i10_nor30 B _00021_
cut spare_i10_nor30 C spare_tie_i10_lo4
connect spare_i10_nor30 C _00022_
connect spare_i10_nor30 Y metal_stall_ones_0

# metal_stall_ones_1: nor3, bits 3, 4, 5 all ones (stall count)
spare spare_i14_nor31 NOR3x1_ASAP7_75t_R i14 51.192 66.960 17.3
cut spare_i14_nor31 A spare_tie_i14_lo5
connect spare_i14_nor31 A _00023_
cut spare_i14_nor31 B spare_tie_i14_lo5
connect spare_i14_nor31 B _00024_
cut spare_i14_nor31 C spare_tie_i14_lo5
connect spare_i14_nor31 C _00025_
connect spare_i14_nor31 Y metal_stall_ones_1

# metal_stall_ones_2: nor3, bits 6, 7, 8 all ones (stall count)
spare spare_i14_nor30 NOR3x1_ASAP7_75t_R i14 51.408 67.770 18.1
cut spare_i14_nor30 A spare_tie_i14_lo4
connect spare_i14_nor30 A _00026_
cut spare_i14_nor30 B spare_tie_i14_lo4
connect spare_i14_nor30 B _00027_
cut spare_i14_nor30 C spare_tie_i14_lo4
connect spare_i14_nor30 C _00028_
connect spare_i14_nor30 Y metal_stall_ones_2

# metal_stall_ones_3: nor3, bits 9, 10, 11 all ones (stall count)
spare spare_i15_nor31 NOR3x1_ASAP7_75t_R i15 82.296 68.040 19.7
cut spare_i15_nor31 A spare_tie_i15_lo5
connect spare_i15_nor31 A _00029_
cut spare_i15_nor31 B spare_tie_i15_lo5
connect spare_i15_nor31 B _00030_
cut spare_i15_nor31 C spare_tie_i15_lo5
connect spare_i15_nor31 C _00031_
connect spare_i15_nor31 Y metal_stall_ones_3

# metal_stall_ones_4: nor2, bits 12, 13 all ones (stall count)
spare spare_i14_nor22 NOR2xp67_ASAP7_75t_R i14 56.646 68.580 14.9
cut spare_i14_nor22 A spare_tie_i14_lo4
connect spare_i14_nor22 A _00032_
cut spare_i14_nor22 B spare_tie_i14_lo4
connect spare_i14_nor22 B _00033_
connect spare_i14_nor22 Y metal_stall_ones_4

# metal_stall_ones_5: nor2, bits 14, 15 all ones (stall count)
spare spare_i14_nor21 NOR2xp67_ASAP7_75t_R i14 56.376 70.740 16.7
cut spare_i14_nor21 A spare_tie_i14_lo3
connect spare_i14_nor21 A _00034_
cut spare_i14_nor21 B spare_tie_i14_lo3
connect spare_i14_nor21 B _00035_
connect spare_i14_nor21 Y metal_stall_ones_5

# metal_stall_ones_n0: nand3, low where groups 0, 1, 2 are all ones
spare spare_i14_nand30 NAND3x1_ASAP7_75t_R i14 52.110 65.340 15.2
cut spare_i14_nand30 A spare_tie_i14_hi1
connect spare_i14_nand30 A metal_stall_ones_0
cut spare_i14_nand30 B spare_tie_i14_hi1
connect spare_i14_nand30 B metal_stall_ones_1
cut spare_i14_nand30 C spare_tie_i14_hi1
connect spare_i14_nand30 C metal_stall_ones_2
connect spare_i14_nand30 Y metal_stall_ones_n0

# metal_stall_ones_n1: nand3, low where groups 3, 4, 5 are all ones
spare spare_i14_nand31 NAND3x1_ASAP7_75t_R i14 51.462 65.340 16.1
cut spare_i14_nand31 A spare_tie_i14_hi1
connect spare_i14_nand31 A metal_stall_ones_3
cut spare_i14_nand31 B spare_tie_i14_hi1
connect spare_i14_nand31 B metal_stall_ones_4
cut spare_i14_nand31 C spare_tie_i14_hi1
connect spare_i14_nand31 C metal_stall_ones_5
connect spare_i14_nand31 Y metal_stall_ones_n1

# metal_stall_event: inv, a nor2 with its other inputs left on their ties, stall_q
spare spare_i14_nor23 NOR2xp67_ASAP7_75t_R i14 56.592 65.880 11.7
cut spare_i14_nor23 A spare_tie_i14_lo4
connect spare_i14_nor23 A _00102_
connect spare_i14_nor23 Y metal_stall_event

# metal_stall_idle: oai21, stall_q's QN or all ones, in place of stall_q's QN
spare spare_i14_oai210 OAI21xp5_ASAP7_75t_R i14 52.326 67.230 17.6
cut spare_i14_oai210 A1 spare_tie_i14_lo5
connect spare_i14_oai210 A1 metal_stall_ones_n0
cut spare_i14_oai210 A2 spare_tie_i14_lo5
connect spare_i14_oai210 A2 metal_stall_ones_n1
cut spare_i14_oai210 B spare_tie_i14_lo5
connect spare_i14_oai210 B metal_stall_event
connect spare_i14_oai210 Y metal_stall_idle
# stall_q for the count's increment
cut _33285_ A _00102_
connect _33285_ A metal_stall_idle
# the count's hold term (not stalled, not reset)
cut _33313_ A _00102_
connect _33313_ A metal_stall_idle
