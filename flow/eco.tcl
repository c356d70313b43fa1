# ============================================================================
# eco.tcl : timing repair on the routed database and incremental routing
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results/8_route.odb
read_modes $timing_corners
reread_modes
wire_values
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use_cells
routing_layers
foreach {layer share} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Detailed routing lengthens some long nets past what the global routes
# promised, so the last misses are mended here on the extracted layout.
extracted_parasitics
report_scenes

remove_fillers
global_route -start_incremental

# Nets of the test ports
# Case analysis holds test_mode and scan_en constant in every mode, so the
# timer sees no slew on their nets, while sign-off holds those nets to the
# limit too. They are repaired with the case values lifted.
foreach mode $timing_modes {
  set_mode $mode
  unset_case_analysis [get_ports {test_mode scan_en}]
}
set_mode [lindex $timing_modes 0]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
reread_modes

# Clock gate outputs
# The kit's clock gate comes in size 1 alone. Where its output slew on the
# extracted wires is within 10% of the clock limit, each sg13g2_buf_16 that
# it drives becomes an sg13g2_buf_8, of half the input load.
foreach gate [get_cells -filter "ref_name == $clock_gate_cell"] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  if {[get_property $output slew_max] < $clock_gate_slew_aim} continue
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell ref_name] eq "sg13g2_buf_16"} {
      replace_cell $cell sg13g2_buf_8
      puts "Clock gate [get_full_name $gate]: [get_full_name $cell] made sg13g2_buf_8"
    }
  }
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
global_route -end_incremental

detailed_route -output_drc $results/9_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# ============================================================================
# Last electrical misses
# ============================================================================

# repair_design leaves an SRAM output over its pin's capacitance limit, and
# small buffers over the slew limit once the wires are extracted. Each such
# SRAM output gets a buffer beside its pin, each such buffer the next size,
# any other driver a buffer after it, and the round routes again only when
# it changed something.
extracted_parasitics
report_check_types -max_slew -max_capacitance -violators > $results/9_eco_misses.txt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set miss_nets [dict create]
set stream [open $results/9_eco_misses.txt]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the miss report"
  }
  set net [[$inst findITerm $pin_name] getNet]
  dict set miss_nets [$net getName] $net
}
close $stream

set resized {
  sg13g2_buf_1 sg13g2_buf_4
  sg13g2_buf_2 sg13g2_buf_4
}
set miss_buffer sg13g2_buf_4
set misses_mended 0
if {[dict size $miss_nets] > 0} {
  remove_fillers
  global_route -start_incremental
  dict for {name net} $miss_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "eco: net $name has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $resized $master]} {
      replace_cell [get_cells [$inst getName]] [dict get $resized $master]
      puts "eco: [$inst getName] $master made [dict get $resized $master]"
    } else {
      lassign [$driver getAvgXY] found x y
      set buffer [insert_buffer -net [get_nets $name] -buffer_cell $miss_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_miss -net_name eco_miss_net]
      puts "eco: buffer after [$inst getName]/[[$driver getMTerm] getName] ($master)"
    }
    incr misses_mended
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $results/9_eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter 64
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  global_connect
}
puts "eco: $misses_mended electrical misses mended on extracted wires"

write_db  $results/9_eco.odb
write_def $results/9_eco.def

# ============================================================================
# Reports
# ============================================================================

detailed_route -check_only -output_drc $results/9_eco_check.rpt
check_antennas -report_file $results/9_eco_antenna.rpt
check_wiring

extracted_parasitics
report_design_area
report_scenes
report_tns -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $results/9_eco_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $results/9_eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/9_eco_electrical.txt
