# ============================================================================
# place.tcl : timing-driven placement, repair and legalization
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results/4_gplace.odb
read_modes
wire_values
set_dont_use $dont_use_cells
routing_layers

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

  # Clamp enable tree from one LANE_ISO register at the middle of the spine
  source [file dirname [info script]]/iso_tree.tcl
}

# Repeaters on the long buses
# The buses that cross the strip get repeater_cell at least every
# repeater_spacing before the general repair, which is then left the local
# fixes.
estimate_parasitics -placement
if {[info exists repeater_cell]} {
  set other_buffers {}
  foreach cell [get_lib_cells sg13g2_buf_*] {
    if {[get_name $cell] ne $repeater_cell} {
      lappend other_buffers [get_name $cell]
    }
  }
  set_dont_use $other_buffers
  repair_design -max_wire_length $repeater_spacing
  unset_dont_use $other_buffers
  set_dont_use $dont_use_cells
  detailed_placement
  estimate_parasitics -placement
}

# Repair
# The ports under case analysis (scan_en, test_mode) get buffer trees too.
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
