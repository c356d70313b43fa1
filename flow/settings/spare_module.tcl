# ============================================================================
# spare_module.tcl : cells and tie-offs of one spare module
# ============================================================================

# Tie cells of a module, with their output pin
#             suffix  master         pin
set spare_ties {
  low0        sg13g2_tielo   L_LO
  low1        sg13g2_tielo   L_LO
  low2        sg13g2_tielo   L_LO
  low3        sg13g2_tielo   L_LO
  high0       sg13g2_tiehi   L_HI
}

# Logic cells of a module and the source of each input: a tie of the
# module, the level's spare clock, its scan enable, or the scan chain,
# which the stitch stage joins.
#             suffix  master                 inputs
set spare_cells {
  flop0       sg13g2_sdfrbp_1        {CLK clock D low0 RESET_B high0 SCE scan SCD chain}
  flop1       sg13g2_sdfrbp_1        {CLK clock D low0 RESET_B high0 SCE scan SCD chain}
  mux0        sg13g2_mux2_1          {A0 low0 A1 low0 S low0}
  mux1        sg13g2_mux2_1          {A0 low0 A1 low0 S low0}
  nand0       sg13g2_nand2_1         {A low1 B low1}
  nand1       sg13g2_nand2_1         {A low1 B low1}
  nor0        sg13g2_nor2_1          {A low1 B low1}
  nor1        sg13g2_nor2_1          {A low1 B low1}
  inv0        sg13g2_inv_1           {A low2}
  inv1        sg13g2_inv_1           {A low2}
  aoi0        sg13g2_a22oi_1         {A1 low2 A2 low2 B1 low2 B2 low2}
  xor0        sg13g2_xor2_1          {A low2 B low2}
  buf0        sg13g2_buf_4           {A low3}
  dly0        sg13g2_dlygate4sd3_1   {A low3}
}

set spare_masters {}
foreach {suffix master pin} $spare_ties {
  dict set spare_masters $suffix $master
}
foreach {suffix master inputs} $spare_cells {
  dict set spare_masters $suffix $master
}

# The two rows of a module, west to east
set spare_first_row  {flop0 flop1 low0 high0}
set spare_second_row {mux0 mux1 nand0 nand1 nor0 nor1 inv0 inv1 aoi0 xor0 buf0 dly0 low1 low2 low3}
