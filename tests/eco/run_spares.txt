# Written by flow/bstep_eco.tcl (reports/bstep_spares.txt) on run 18's A-step estimator database, run 19.
change freeze gates 3
  spare_164_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_164_nor2xp33 NOR2xp33_ASAP7_75t_R
  spare_190_nor2xp33 NOR2xp33_ASAP7_75t_R
change sticky gates 17
  spare_163_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_141_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_163_nor2xp33 NOR2xp33_ASAP7_75t_R
  spare_185_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_141_nor2xp33 NOR2xp33_ASAP7_75t_R
  spare_162_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_185_nor2xp33 NOR2xp33_ASAP7_75t_R
  spare_121_sdfhx1 SDFHx1_ASAP7_75t_R
  spare_121_invx1 INVx1_ASAP7_75t_R
  spare_121_nor2xp33 NOR2xp33_ASAP7_75t_R
  spare_122_invx1 INVx1_ASAP7_75t_R
  spare_143_invx1 INVx1_ASAP7_75t_R
  spare_120_nor2xp33 NOR2xp33_ASAP7_75t_R
  spare_121_aoi22xp5 AOI22xp5_ASAP7_75t_R
  spare_142_nand2xp5 NAND2xp5_ASAP7_75t_R
  spare_163_invx1 INVx1_ASAP7_75t_R
  spare_119_nand2xp5 NAND2xp5_ASAP7_75t_R
