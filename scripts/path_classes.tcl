# ============================================================================
# path_classes.tcl : worst path of each class, flat, after routing
# ============================================================================

# Run by sta with CLASS_MODE, FLAT_TOP, FLAT_LANE, CLASS_OUT and DSP_GRADE
# set; the slow corner alone.

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cells  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(FLAT_LANE)/layout/final.v
read_verilog $::env(FLAT_TOP)/layout/final.v
link_design stawell

read_spef $::env(FLAT_TOP)/parasitics/slow_1p08V_125C.spef
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(FLAT_LANE)/parasitics/slow_1p08V_125C.spef
}

set ::env(SIGNOFF_MODE) $::env(CLASS_MODE)
set ::clock_tree_built 1
source constraints/stawell.sdc
# An ECO top's own exceptions follow the top's constraints.
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

set class_report $::env(CLASS_OUT)
source flow/path_classes.tcl
puts "PATH CLASSES done"
