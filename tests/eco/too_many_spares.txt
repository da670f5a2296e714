# A bad input: one change that takes 31 spare gates.
change freeze gates 31
  spare_0_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_1_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_2_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_3_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_4_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_5_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_6_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_7_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_8_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_9_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_10_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_11_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_12_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_13_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_14_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_15_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_16_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_17_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_18_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_19_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_20_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_21_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_22_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_23_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_24_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_25_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_26_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_27_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_28_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_29_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_30_nand2xp5 NAND2xp5_ASAP7_75t_R
