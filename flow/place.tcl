# ============================================================================
# place.tcl : timing-driven placement, repair and legalization
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results/4_gplace.odb
read_modes
wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Placement with the scan nets
buffer_ports
global_placement -incremental -timing_driven -density $place_density -skip_io

# Isolation clamps at the lane pins
# The nets from the lane pins to the clamps are held against repair, so
# each clamp is put just south of the pin that feeds it, and repair buffers
# only the clamp's output.
if {$level eq "stawell"} {
  set block [ord::get_db_block]
  set gap   [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  foreach clamp [$block getInsts] {
    if {![string match {u_port*.u_clamp.g_bit*.u_and} [$clamp getName]]} continue
    foreach iterm [[[$clamp findITerm A] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        $clamp setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - $gap}]
        $clamp setPlacementStatus PLACED
      }
    }
  }
  detailed_placement
}

# Repair
# The ports under case analysis (scan_en, test_mode) get buffer trees too.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
repair_timing -setup
detailed_placement
check_placement
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach mode $timing_modes {
  puts [format "Mode %-10s setup %7.3f ns, hold %7.3f ns" $mode \
    [worst_slack -max -scene $mode] [worst_slack -min -scene $mode]]
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $results/5_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_place_electrical.txt
report_logic_depth_histogram -exclude_buffers -exclude_inverters > $results/5_place_depth.txt

write_db  $results/5_place.odb
write_def $results/5_place.def
