# ============================================================================
# synth_spares.tcl : gatesyn synthesis of ECO logic onto spare masters
# ============================================================================
#
# gatesyn tools/synth_spares.tcl TOP OUT_FILE PERIOD RESETS FILES..
# Only the masters of the spare modules may be chosen, and and2 and or2,
# which the ECO's mapping builds from a spare mux2 with one data input on a
# tie; flops come out as sg13g2_dfrbp_1 and take spare scan flops.

lassign $argv top out_file period resets
set sources [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

set_dont_use {sg13g2_*}
unset_dont_use {
  sg13g2_dfrbp_1
  sg13g2_mux2_1
  sg13g2_nand2_1
  sg13g2_nor2_1
  sg13g2_inv_1
  sg13g2_a22oi_1
  sg13g2_xor2_1
  sg13g2_and2_1
  sg13g2_or2_1
  sg13g2_buf_4
}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $resets
set_port_buffer -none

read_rtl -top $top {*}$sources
link_design
synthesize -period $period

write_netlist -noattr $out_file
report_cell_usage
