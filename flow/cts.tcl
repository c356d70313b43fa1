# ============================================================================
# cts.tcl : clock trees, scan enable tree and repair at both corners
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results/5_place.odb
read_modes $timing_corners
wire_values
set_dont_use $dont_use_cells
routing_layers

# ============================================================================
# Clock trees
# ============================================================================

# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster
# may have more sinks than that.
clock_layer_values
if {[info exists trunk_clock]} {
  source $flow_dir/clock_trunk.tcl
}
set_cts_config -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
set leaf_options {}
if {[info exists clock_leaf_cell]} {
  set leaf_options [list -sink_clustering_buffer $clock_leaf_cell]
}
clock_tree_synthesis -max_skew $clock_max_skew -apply_ndr none \
  -buf_list $clock_cells -root_buf $clock_root_cell {*}$leaf_options
set_propagated_clock [all_clocks]

# ============================================================================
# SRAM clocks ahead of the registers
# ============================================================================

# An SRAM input needs about 0.34 ns of hold at the fast corner and 0.9 ns
# at the slow one, three times a flop's, while the same inputs keep over
# 1 ns of setup in hand. Each SRAM's leaf clock buffer is therefore hung
# higher in the tree, on the first net of the same polarity that runs far
# enough ahead of it to bring the worst hold slack into its SRAMs to
# sram_hold_aim at both corners, and at least sram_clock_advance ahead at
# the fast corner, so that the hold turns into setup on the inputs and into
# slack on the read path instead of into delay cells. The need is measured
# from the inputs' own hold slack, because the registers that drive them
# sit on other branches of the tree than the SRAM's leaf.
estimate_parasitics -placement
set advance_scenes [list [lindex $timing_modes 0]_fast [lindex $timing_modes 0]_slow]

proc clock_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> arrival]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Worst hold slack into the data pins of the SRAMs that a leaf clocks
proc input_hold_slack {srams scene} {
  set pins [get_pins -of_objects $srams -filter "direction == input && name !~ *_CLK"]
  sta::redirect_string_begin
  report_checks -path_delay min -to $pins -scenes $scene -format end -digits 4
  set text [sta::redirect_string_end]
  if {[regexp {([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return 1e3
}

set block [ord::get_db_block]
set moved {}
foreach sram [get_cells -filter "ref_name =~ RM_*"] {
  foreach clock_pin [get_pins -of_objects $sram -filter "name =~ *_CLK"] {
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set leaf_name [get_full_name $leaf]
    if {[lsearch $moved $leaf_name] >= 0} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"]
    if {[llength [get_cells -of_objects $loads -filter "ref_name !~ RM_*"]]} {
      puts "SRAM clock [get_full_name $clock_pin]: leaf $leaf_name also clocks registers, left in place"
      continue
    }
    set leaf_input [lindex [get_pins -of_objects $leaf -filter "direction == input"] 0]
    set srams [get_cells -of_objects $loads]
    lassign $advance_scenes fast_scene slow_scene
    set start [clock_arrival $leaf_input $fast_scene]
    set start_slow [clock_arrival $leaf_input $slow_scene]
    set need [expr {max($sram_clock_advance, $sram_hold_aim - [input_hold_slack $srams $fast_scene])}]
    set need_slow [expr {$sram_hold_aim - [input_hold_slack $srams $slow_scene]}]
    set net [get_nets -of_objects $leaf_input]
    set inverted 0
    set target ""
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver]} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} {
        break
      }
      if {[string match *inv* [get_property $cell ref_name]]} {
        set inverted [expr {!$inverted}]
      }
      set net [get_nets -of_objects $inputs]
      set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
      set net_driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $net_driver]} {
        break
      }
      set arrival [clock_arrival $net_driver $fast_scene]
      set arrival_slow [clock_arrival $net_driver $slow_scene]
      if {!$inverted && $fanout < $clock_cluster_size && $start - $arrival >= $need \
          && $start_slow - $arrival_slow >= $need_slow} {
        set target $net
        break
      }
    }
    if {$target eq ""} {
      puts [format "SRAM clock %s: no net %.3f ns ahead (%.3f slow), left in place" [get_full_name $clock_pin] $need $need_slow]
      continue
    }
    set iterm [$block findITerm "$leaf_name/[get_property $leaf_input lib_pin_name]"]
    $iterm disconnect
    $iterm connect [$block findNet [get_full_name $target]]
    lappend moved $leaf_name
    puts [format "SRAM clock %s: leaf %s moved to %s, %.3f ns ahead (needed %.3f), %.3f slow (needed %.3f)" \
      [get_full_name $clock_pin] $leaf_name [get_full_name $target] [expr {$start - $arrival}] $need \
      [expr {$start_slow - $arrival_slow}] $need_slow]
  }
}

# Tree buffers that the moves left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    puts "Clock buffer [$inst getName] has no loads, removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set removed 1
  }
}

# ============================================================================
# Repair
# ============================================================================

# Port budgets follow the tree from here on.
wire_values
reread_modes
estimate_parasitics -placement

repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_scenes
report_tns -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $results/6_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $results/6_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_cts_electrical.txt

write_db  $results/6_cts.odb
write_def $results/6_cts.def
