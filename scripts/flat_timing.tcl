# ============================================================================
# flat_timing.tcl : flat timing of the top with the lanes' netlists
# ============================================================================

# Run by sta with FLAT_MODE, FLAT_CORNER (slow or fast), FLAT_TOP and
# FLAT_LANE (the levels' sign-off folders) and FLAT_OUT set.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cells  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# The kit has its fast SRAM views at -55 C only.
set corner_table {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corner_table $corner] cell_corner sram_corner spef_corner

read_liberty $cells/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib

read_verilog $::env(FLAT_LANE)/layout/final.v
read_verilog $::env(FLAT_TOP)/layout/final.v
link_design stawell

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(FLAT_TOP)/parasitics/$spef_corner.spef
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(FLAT_LANE)/parasitics/$spef_corner.spef
}
report_parasitic_annotation -report_unannotated

# ============================================================================
# Constraints
# ============================================================================

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source constraints/stawell.sdc
# An ECO top's own exceptions follow the top's constraints.
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================

set setup [worst_slack -max]
set hold  [worst_slack -min]
set report [open $::env(FLAT_OUT)/slack.txt w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "setup $setup"
puts $report "hold $hold"
puts $report "setup_tns [total_negative_slack -max]"
puts $report "hold_tns [total_negative_slack -min]"
close $report
puts [format "FLAT %s %s setup %.3f hold %.3f" $mode $corner $setup $hold]

report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(FLAT_OUT)/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(FLAT_OUT)/hold.rpt
