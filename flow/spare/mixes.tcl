# The spare cells' masters and mixes (specification, Spare cells), read by flow/spare/plan.tcl. Every master is
# LVT at drive 1 or more, so that the recovery's threshold voltage swaps never reach it; the kit has no
# multiplexer cell, so a select is the AO22 with an inverter on its select.
set spare_masters {
  sdfh  SDFHx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nand3 NAND3x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  nor3  NOR3x1_ASAP7_75t_L
  and2  AND2x2_ASAP7_75t_L
  or2   OR2x2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  ao21  AO21x1_ASAP7_75t_L
  oa21  OA21x2_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  xnor2 XNOR2x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  buf   BUFx4_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}
# kind and count, in the order the cells fill the group's rows; the tie cells sit in the middle of the group
set spare_mixes {
  core {{sdfh 2} {nand2 3} {nand3 1} {nor2 3} {nor3 1} {and2 1} {or2 1} {tiehi 1} {tielo 1} {aoi21 1} {oai21 1} {aoi22 1} {oai22 1} {ao21 1} {oa21 1} {ao22 2} {xor2 1} {xnor2 1} {inv 3} {buf 1}}
  apb  {{sdfh 2} {nand2 3} {nand3 2} {nor2 3} {nor3 3} {and2 1} {or2 1} {tiehi 1} {tielo 1} {aoi21 1} {oai21 1} {aoi22 1} {oai22 1} {ao21 1} {oa21 1} {ao22 1} {xor2 1} {xnor2 1} {inv 3} {buf 1}}
}
