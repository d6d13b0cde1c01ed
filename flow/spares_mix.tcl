# Spare cluster mix, as kind, master and count; every cluster also has one TIELO that holds the inputs
set spare_mix {
  inv   INVx1_ASAP7_75t_R    2
  nand2 NAND2xp5_ASAP7_75t_R 2
  nor2  NOR2xp33_ASAP7_75t_R 2
  aoi21 AOI21xp5_ASAP7_75t_R 1
  oai21 OAI21xp5_ASAP7_75t_R 1
  xnor2 XNOR2xp5_ASAP7_75t_R 1
  buf   BUFx2_ASAP7_75t_R    1
  bufx4 BUFx4f_ASAP7_75t_R   1
  flop  SDFHx1_ASAP7_75t_R   1
  one   TIEHIx1_ASAP7_75t_R  1
  zero  TIELOx1_ASAP7_75t_R  1
}
