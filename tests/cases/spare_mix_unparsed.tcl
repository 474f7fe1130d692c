# Spare-cell mix with a kind added outside the braces, for make check-spare-cases
set spare_mix {
  inv1 INVx1_ASAP7_75t_R
  inv4 INVx4_ASAP7_75t_R
  buf2 BUFx2_ASAP7_75t_R
  buf4 BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  sdf SDFHx1_ASAP7_75t_R
  icg ICGx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}
lappend spare_mix xnor2 XNOR2x1_ASAP7_75t_R
