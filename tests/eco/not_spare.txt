# A bad input: a gate that is not a spare cell.
change freeze gates 2
  spare_1_nand2xp5 NAND2xp5_ASAP7_75t_R
  u_blocks.g1 NAND2xp5_ASAP7_75t_R
