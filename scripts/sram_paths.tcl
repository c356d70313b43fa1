# ============================================================================
# sram_paths.tcl : worst slack at every SRAM's pins, flat
# ============================================================================

# Run by sta with SRAM_MODE, SRAM_CORNER (slow or fast), FLAT_TOP,
# FLAT_LANE and SRAM_OUT set, and DSP_GRADE for the constraints.

set mode   $::env(SRAM_MODE)
set corner $::env(SRAM_CORNER)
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

read_spef $::env(FLAT_TOP)/parasitics/$spef_corner.spef
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(FLAT_LANE)/parasitics/$spef_corner.spef
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source constraints/stawell.sdc
# An ECO top's own exceptions follow the top's constraints.
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# ============================================================================
# Slack by macro
# ============================================================================

# Setup at the slow corner, hold at the fast one: into the inputs of port
# A, which the design uses alone, and from its data outputs.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
proc worst {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 19} {
  error "sram_paths: found [llength $macros] SRAMs, expected 19"
}
set report [open $::env(SRAM_OUT) w]
puts $report "# mode $mode, corner $corner, grade $grade, $delay slack in ns"
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
  set inputs  [get_pins -filter "direction == input" $macro/A_*]
  set outputs [get_pins $macro/A_DOUT*]
  set into [worst [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
  set from [worst [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
  if {$into eq "" || $from eq ""} {
    error "sram_paths: $macro has no timed path into its inputs or from A_DOUT"
  }
  puts $report [format "%s %.3f %.3f" $macro $into $from]
}
close $report
puts "SRAM PATHS $mode $corner done"
