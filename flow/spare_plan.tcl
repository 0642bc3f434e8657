# Spare cell plan

# One group
# Four scan flops hold a counter slice, a synchronizer or a gated load. The
# two-input gates give a counter slice its carries and clears: a seven-bit
# counter mapped onto these types took 28 gates, 10 of them NOR and 6 NAND,
# so a group holds four of each, and three groups hold such a counter. The
# XOR gates serve a compare or a toggle, AO22 a gated load. The flops only
# have QN, so each group keeps inverters. BUFx4 drives a long new net and the
# delay cell repairs hold on a new short path.
set spare_mix {
  SDFHx1_ASAP7_75t_L   flop  4
  XOR2xp5_ASAP7_75t_L  xor   2
  XNOR2xp5_ASAP7_75t_L xnor  1
  NAND2xp5_ASAP7_75t_L nand  4
  NOR2xp33_ASAP7_75t_L nor   4
  AND2x2_ASAP7_75t_L   and   1
  OA21x2_ASAP7_75t_L   oa    2
  AO21x1_ASAP7_75t_L   ao    2
  AO22x1_ASAP7_75t_L   aoo   1
  INVx1_ASAP7_75t_L    inv   2
  BUFx4_ASAP7_75t_L    buf   1
  HB1xp67_ASAP7_75t_L  delay 1
}

# Ties
# Inputs of NAND and AND gates are tied high, every other input low, flop
# clocks included. Each group has one tie cell of each kind, so that a fix
# finds both constants close by.
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_high_kinds {nand and}

# Group centres
# Two rows of groups in the south strip, where the control, event, crossing and
# APB registers are, one row in the north strip and one group in the east
# column. Strips and column are found from the macro row.
set spare_south_rows 2
set spare_south_pitch 40.0
set spare_north_rows 1
set spare_north_pitch 60.0
set spare_east_groups 1
set spare_first_x 20.0

# Count
# Eight columns of two south groups, six north groups and the east group. A
# narrower core closes up the north pitch to keep six north groups, the last
# within half a first offset of the core's east edge.
set spare_north_groups 6
set spare_group_count 23

# Reach
# Every register of the control, event, crossing and APB logic must have a
# group centre within this Manhattan distance, and every other register within
# the second one.
set spare_reach_control 40.0
set spare_reach_any 50.0
set spare_search_rows 20
