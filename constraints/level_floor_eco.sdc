# ============================================================================
# level_floor_eco.sdc : two-cycle paths of the level floor ECO
# ============================================================================

# Read after stawell.sdc by the ECO top's modes alone. Sign-off names the
# mode in SIGNOFF_MODE; layout runs func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# The interpolator holds the selected lane, its best candidates and the
# metrics unchanged at the edge before every estimate write, so each holds
# through the write cycle and the cycle before it, which the proof
# level_sources_stable of make mutant-proofs shows (it fails on a mutant
# that writes a cycle earlier). The weak compare, built of size-1 spare gates across modules,
# lies on their paths to the FIFO words' status bits, so those paths take
# two dsp_clk cycles. Hold stays at the launching edge. The level bits
# keep one cycle, since the ECO does not touch their paths.
if {$mode ne "scan_shift"} {
  set level_sources [get_cells {u_interp.g_lane*.metric_reg* u_interp.metric_current*
                                u_interp.g_lane*.cand_reg* u_interp.lane[*}]
  set status_pins   [get_pins {u_fifo.g_word[*].word_reg[62]*/D u_fifo.g_word[*].word_reg[63]*/D}]
  set_multicycle_path -setup 2 -from $level_sources -to $status_pins
  set_multicycle_path -hold 1 -from $level_sources -to $status_pins
}
