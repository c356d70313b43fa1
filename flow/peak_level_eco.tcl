# ============================================================================
# peak_level_eco.tcl : peak level cone into the routed top
# ============================================================================

source [file dirname [info script]]/common.tcl

set base_db $::env(ECO_BASE)
read_db $base_db
read_modes $timing_corners
reread_modes
wire_values
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use_cells
routing_layers
foreach {layer share} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set db    [ord::get_db]
set block [ord::get_db_block]

# Base timing
# Slack of every scene before the change, on the base's own extraction
extracted_parasitics
puts "Base timing"
report_scenes

remove_fillers
global_route -start_incremental

# ============================================================================
# Cone cells and nets
# ============================================================================

source $results/eco_cone.tcl

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master origin
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "ECO: $name ($master) not created"
  }
  lappend new_cells $cell
}

# A boundary is a pin of a base cell, found by its name in the database.
proc boundary_net {kind words} {
  set block [ord::get_db_block]
  switch -- $kind {
    pin {
      lassign $words name pin
      set cell [$block findInst $name]
      if {$cell eq "NULL"} {
        error "ECO: base cell $name not in the database"
      }
      set net [[$cell findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "ECO: $name/$pin has no net"
      }
      return $net
    }
    net {
      set name [lindex $words 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    default {
      error "ECO: boundary $kind $words not handled"
    }
  }
}

set touched_nets {}
foreach entry $eco_pins {
  lassign $entry name pin kind
  set net [boundary_net $kind [lrange $entry 3 end]]
  [[$block findInst $name] findITerm $pin] connect $net
  if {$kind eq "pin"} {
    lappend touched_nets $net
  }
}

# Changed D pins
# Each leaves the tie net for the cone's output.
foreach entry $eco_endpoints {
  lassign $entry name pin kind
  set cell [$block findInst $name]
  if {$cell eq "NULL"} {
    error "ECO: register $name not in the database"
  }
  set iterm [$cell findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched_nets $old
    $iterm disconnect
  }
  $iterm connect [boundary_net $kind [lrange $entry 3 end]]
  puts "ECO: $name/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}]"
}
puts "ECO: [llength $new_cells] cells created, [llength [lsort -unique $touched_nets]] base nets touched"

# Tie cells left without a load
# The D pins were the only loads of some tie nets; such a tie cell and its
# net are removed.
set kept_nets {}
foreach net [lsort -unique $touched_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && [llength $drivers] == 1
      && [string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} {
    set tie [lindex $drivers 0]
    puts "ECO: [$tie getName] ([[$tie getMaster] getName]) and its net [$net getName] removed, no load left"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  } else {
    lappend kept_nets $net
  }
}
set touched_nets $kept_nets

# ============================================================================
# Placement
# ============================================================================

set base_cells {}
foreach cell [$block getInsts] {
  if {![string match eco_* [$cell getName]]} {
    lappend base_cells $cell
  }
}

# Each new cell starts at the mean of its base neighbours' pins, and cells
# with only new neighbours take the mean of those, over a few passes.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names {}
foreach cell $new_cells {
  dict set new_names [$cell getName] 1
}
set core [$block getCoreArea]
foreach cell $new_cells {
  $cell setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach cell $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $cell} continue
        if {$pass == 0 && [dict exists $new_names [$neighbour getName]]} continue
        lassign [pin_point $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      $cell setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
}
foreach cell $new_cells {
  $cell setPlacementStatus PLACED
}

# Base cells stay where they are
# Every base cell is locked while the new ones are legalized, and set back
# to its own status after.
set base_status {}
foreach cell $base_cells {
  set status [$cell getPlacementStatus]
  if {$status eq "PLACED"} {
    $cell setPlacementStatus LOCKED
    lappend base_status $cell
  }
}
proc release_base {} {
  foreach cell $::base_status {
    $cell setPlacementStatus PLACED
  }
}

detailed_placement
check_placement

# ============================================================================
# Repair of the new and touched nets
# ============================================================================

# Base cells and untouched nets are dont_touch, so that repair buffers the
# new and touched nets only and resizes no base cell.
set touched {}
foreach net $touched_nets {
  dict set touched [$net getName] 1
}
foreach cell $base_cells {
  $cell setDoNotTouch 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match eco_* $name] || [dict exists $touched $name]} continue
  if {[$net getSigType] ne "SIGNAL"} continue
  $net setDoNotTouch 1
}

estimate_parasitics -placement

# Repeaters at the long-wire spacing first, as in placement
set other_buffers {}
foreach cell [get_lib_cells sg13g2_buf_*] {
  if {[get_name $cell] ne $repeater_cell} {
    lappend other_buffers [get_name $cell]
  }
}
set_dont_use $other_buffers
repair_design -max_wire_length $repeater_spacing -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $other_buffers
set_dont_use $dont_use_cells
detailed_placement
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement

foreach cell $base_cells {
  $cell setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ============================================================================
# Routing
# ============================================================================

# Every cell that the ECO added, cone or repair, and every net on its pins
set base_names {}
foreach cell $base_cells {
  dict set base_names [$cell getName] 1
}
set added_cells {}
set rerouted {}
foreach cell [$block getInsts] {
  if {[dict exists $base_names [$cell getName]]} continue
  if {![string match eco_* [$cell getName]]} {
    $cell rename eco_[$cell getName]
  }
  lappend added_cells $cell
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net $touched_nets {
  dict set rerouted [$net getName] $net
}
release_base

# Wires of those nets are rebuilt from new guides.
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $added_cells] cells added, [dict size $rerouted] nets to route"

global_route -end_incremental
detailed_route -output_drc $results/9_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64

# Antennas of the new wires
set antenna_count [check_antennas]
if {$antenna_count > 0} {
  repair_antennas
  detailed_route -output_drc $results/9_eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter 64
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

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
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $results/9_eco_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $results/9_eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/9_eco_electrical.txt

# Typical extraction, which the base's typical views leave in its folder
# and the IR fault reads
set corner typ
extracted_parasitics
set corner slow
extracted_parasitics

# Paths through the new logic
set cone_outputs [get_pins -of_objects [get_cells eco_cone_*] -filter "direction == output"]
report_checks -through $cone_outputs -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 > $results/9_eco_new_paths.txt
report_checks -through $cone_outputs -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 > $results/9_eco_new_hold.txt
