# ============================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ============================================================================

# LEVEL, CHECK_DEF and CHECK_STAGE come from the environment. Utilization
# is judged at the floorplan stage, halos and chains at the placed one.

set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
source flow/settings/$level.tcl

source flow/views.tcl
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set faults {}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

# The edge of a macro that holds its signal pins: south, north, west or east.
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found px py
    if {!$found} continue
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set gaps [list \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}]]
  lindex [lsort -real -stride 2 -index 1 $gaps] 0
}

# Room between a macro's pin edge and the die's edge on that side, in um.
proc pin_room {inst} {
  set box [$inst getBBox]
  switch [pin_side $inst] {
    south { um [expr {[$box yMin] - [$::die yMin]}] }
    north { um [expr {[$::die yMax] - [$box yMax]}] }
    west  { um [expr {[$box xMin] - [$::die xMin]}] }
    east  { um [expr {[$::die xMax] - [$box xMax]}] }
  }
}

# The scan inputs and scan output ports that a net reaches through buffers,
# inverters and lockup latches, as triples of a kind (flop or port), the
# object and whether an odd number of inverters stands between.
proc scan_loads {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets current inverted]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found flop $iterm $inverted
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend nets [[$inst findITerm Q] getNet] $inverted
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "[lindex $::scan_ports 1]\\\[*" [$bterm getName]]} {
        lappend found port $bterm $inverted
      }
    }
  }
  return $found
}

# ============================================================================
# Utilization and halos
# ============================================================================

set halo_boxes {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  }
}

# Free core area outside the halos, which do not overlap one another
set free [expr {[um [$core dx]] * [um [$core dy]]}]
foreach box $halo_boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  set free [expr {$free - [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}

set cell_area 0.0
set in_halo   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  foreach halo $halo_boxes {
    lassign $halo x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr in_halo
    }
  }
}
if {$stage eq "placed" && $in_halo} {
  fault "$in_halo standard cells lie in a macro's halo of $macro_halo um"
}

foreach row [$block getRows] {
  set box [$row getBBox]
  foreach halo $halo_boxes {
    lassign $halo x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fault "row [$row getName] enters the halo of $name"
    }
  }
}

set utilization [expr {$cell_area / $free}]
puts [format "Utilization: %.1f%% of %.0f um2 outside the halos" [expr {100.0 * $utilization}] $free]
if {$stage eq "floorplan" && [info exists core_utilization] && abs($utilization - $core_utilization) > 0.01} {
  fault [format "utilization %.1f%% is not within one point of %.0f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $core_utilization}]]
}

# ============================================================================
# Macros
# ============================================================================

# Pins face the logic, with at least 20 um before the die's edge.
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "stawell_lane"} continue
  set room [pin_room $inst]
  if {$room < 20.0} {
    fault [format "[$inst getName] faces its pins %s with %.1f um before the edge" [pin_side $inst] $room]
  }
}

if {$level eq "stawell_lane"} {
  dict for {name place} $macro_places {
    lassign $place corner orientation
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL"} {
      fault "no SRAM $name.u_macro"
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      fault "$name is [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    set edge [expr {2.0 * $core_margin * $dbu}]
    set at_north [expr {[$die yMax] - [$box yMax] <= $edge}]
    set at_south [expr {[$box yMin] - [$die yMin] <= $edge}]
    set at_west  [expr {[$box xMin] - [$die xMin] <= $edge}]
    set at_east  [expr {[$die xMax] - [$box xMax] <= $edge}]
    switch $corner {
      north_west { set placed [expr {$at_north && $at_west}] }
      north_east { set placed [expr {$at_north && $at_east}] }
      south_west { set placed [expr {$at_south && $at_west}] }
    }
    if {!$placed} {
      fault "$name is not in the core's $corner corner"
    }
  }
}

# ============================================================================
# Pins
# ============================================================================

if {$level eq "stawell_lane"} {
  # Every pin on the east half of the south edge, the groups apart and in
  # their order from west to east.
  set previous_end -1
  foreach {group patterns} $pin_groups {
    set xs {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set pin  [lindex [$bterm getBPins] 0]
          set box  [$pin getBBox]
          if {[$box yMin] != [$die yMin]} {
            fault "pin [$bterm getName] is not on the south edge"
          }
          if {[$box xMin] < [$die xMax] / 2} {
            fault "pin [$bterm getName] lies in the west half"
          }
          lappend xs [$box xMin]
          break
        }
      }
    }
    set xs [lsort -integer $xs]
    if {[lindex $xs 0] <= $previous_end} {
      fault "pins of $group are not east of the group before"
    }
    set previous_end [lindex $xs end]
  }
}

# ============================================================================
# Top: lanes, hub and edges
# ============================================================================

# Supply wires on one layer, as {net {box ..}}
proc supply_wires {layer_name} {
  set found {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          dict lappend found [$net getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  return $found
}

# The points of power.sources.NET in a sign-off configuration, as {x y} in
# um; the array may span lines.
proc source_points {file net layer} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "\nsources\\.$net\\s*=\\s*" $text found]} {
    return {}
  }
  set start [expr {[lindex $found 1] + 1}]
  set depth 0
  for {set at $start} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\[" { incr depth }
      "\]" { incr depth -1 }
    }
    if {$depth == 0} break
  }
  set points {}
  foreach {all x y} [regexp -all -inline "\"$layer\",\\s*(\[-0-9.\]+),\\s*(\[-0-9.\]+)" [string range $text $start $at]] {
    lappend points [list $x $y]
  }
  return $points
}

if {$level eq "stawell"} {
  # Lanes in a row at one height, west ones upright and east ones mirrored,
  # with channels of at most lane_channel
  set lane_boxes {}
  foreach {name orientation} [concat $lanes_west $lanes_east] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "no lane $name"
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      fault "$name is [$inst getOrient], not $orientation"
    }
    lappend lane_boxes $name [$inst getBBox]
  }
  set hub_west [[dict get $lane_boxes [lindex $lanes_west end-1]] xMax]
  set hub_east [[dict get $lane_boxes [lindex $lanes_east 0]] xMin]
  set previous ""
  foreach {name box} $lane_boxes {
    if {[$box yMin] != [[dict get $lane_boxes u_lane0] yMin]} {
      fault "$name is not in the row of lanes"
    }
    if {$previous ne "" && $previous ne [lindex $lanes_west end-1]} {
      set gap [um [expr {[$box xMin] - [[dict get $lane_boxes $previous] xMax]}]]
      if {$gap > $lane_channel || $gap < 0} {
        fault [format "channel of %.2f um between $previous and $name" $gap]
      }
    }
    set previous $name
  }

  # Hub SRAMs between the lanes, their pins facing as the settings say, and
  # each pair's pins facing one channel
  set previous_east ""
  foreach column $hub_columns {
    if {[llength $column] == 1} continue
    lassign $column name side
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL"} {
      fault "no SRAM $name.u_macro"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $hub_west || [$box xMax] > $hub_east} {
      fault "$name lies outside the hub"
    }
    if {[pin_side $inst] ne $side} {
      fault "$name faces its pins [pin_side $inst], not $side"
    }
    if {$side eq "west" && $previous_east ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous_east getBBox] xMax]}]]
      if {$channel < 80.0 || $channel > 120.0} {
        fault [format "the pair [$previous_east getName] and $name shares a channel of %.1f um" $channel]
      }
    }
    set previous_east [expr {$side eq "east" ? $inst : ""}]
  }

  # Pins by interface and edge
  set hub_middle [expr {($hub_west + $hub_east) / 2}]
  set spine_top  [[dict get $lane_boxes u_lane0] yMin]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge ""
    foreach {group where} [list $stream_pins north $estimate_pins south $clock_pins middle $ahb_pins west $test_pins west] {
      foreach pattern $group {
        if {[string match $pattern $name]} {
          set edge $where
        }
      }
    }
    switch $edge {
      north  { set good [expr {[$box yMax] == [$die yMax] && $x > $hub_west && $x < $hub_east}] }
      south  { set good [expr {[$box yMin] == [$die yMin] && $x > $hub_west && $x < $hub_east}] }
      middle { set good [expr {[$box yMax] == [$die yMax] && abs($x - $hub_middle) < 20 * $dbu}] }
      west   { set good [expr {[$box xMin] == [$die xMin] && $y < $spine_top}] }
      default { set good 0 }
    }
    if {!$good} {
      fault "pin $name is not where its interface belongs ([expr {$edge eq "" ? "no group" : $edge}])"
    }
  }

  # TopMetal2 trunks of each supply along the whole core; over every lane
  # VDD_SW and VSS trunks at most trunk_pitch apart
  set trunks [supply_wires TopMetal2]
  foreach net {VDD VDD_SW VSS} {
    set full 0
    foreach box [dict get $trunks $net] {
      if {[lindex $box 0] <= [$core xMin] && [lindex $box 2] >= [$core xMax]} {
        incr full
      }
    }
    if {!$full} {
      fault "no TopMetal2 trunk of $net runs the whole length"
    }
  }
  foreach {name box} $lane_boxes {
    foreach net {VDD_SW VSS} {
      set ys [list [$box yMin] [$box yMax]]
      foreach trunk [dict get $trunks $net] {
        lassign $trunk x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        if {$x0 <= [$box xMin] && $x1 >= [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          lappend ys $y
        }
      }
      set ys [lsort -integer $ys]
      foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        if {$high - $low > $trunk_pitch * $dbu} {
          fault [format "$net trunks over $name leave %.1f um without a landing" [um [expr {$high - $low}]]]
          break
        }
      }
    }
  }

  # Six taps per rail, each on a TopMetal2 trunk of its own supply
  foreach net {VDD VDD_SW VSS} {
    set taps [source_points signoff/stawell_common.toml $net TopMetal2]
    if {[llength $taps] != $tap_count} {
      fault "$net has [llength $taps] taps on TopMetal2 in signoff/stawell_common.toml, not $tap_count"
    }
    foreach tap $taps {
      lassign $tap x y
      set on_trunk 0
      foreach trunk [dict get $trunks $net] {
        lassign $trunk x0 y0 x1 y1
        if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
          set on_trunk 1
        }
      }
      if {!$on_trunk} {
        fault "the $net tap at $x, $y is on no $net trunk"
      }
    }
  }

  # The lane's own sources are exactly the landings of the trunks on every
  # lane, in the lane's coordinates.
  foreach {top_net lane_net} {VDD_SW VDD VSS VSS} {
    set expected [lsort [lmap point [source_points signoff/stawell_lane_common.toml $lane_net TopMetal1] {
      format "%.2f %.2f" {*}$point
    }]]
    foreach {name box} $lane_boxes {
      set mirrored [string match *MY* [[$block findInst $name] getOrient]]
      set landings {}
      foreach swire [[$block findNet $top_net] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} continue
          set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
          set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
          if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
          set local_x [expr {$mirrored ? [$box xMax] - $x : $x - [$box xMin]}]
          lappend landings [format "%.2f %.2f" [um $local_x] [um [expr {$y - [$box yMin]}]]]
        }
      }
      if {[lsort $landings] ne $expected} {
        fault "$top_net lands on $name at [llength $landings] points, which are not the [llength $expected] sources of the lane's $lane_net"
      }
    }
  }
}

# ============================================================================
# Routing layers
# ============================================================================

set top_layer    [$tech findLayer $max_routing_layer]
set supply_layer [$tech findLayer $max_supply_layer]
if {$level eq "stawell_lane" && ($max_routing_layer ne "TopMetal1" || $max_supply_layer ne "TopMetal1")} {
  fault "the lane uses layers up to $max_routing_layer and $max_supply_layer, not TopMetal1"
}
if {[[$tech findLayer $min_routing_layer] getRoutingLevel] < 1} {
  fault "the lowest routing layer $min_routing_layer is no routing layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} continue
      if {[$layer getRoutingLevel] > [$supply_layer getRoutingLevel]} {
        fault "supply wire of [$net getName] on [$layer getName], above $max_supply_layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_layer : $top_layer}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$limit getRoutingLevel]} {
        fault "pin [$bterm getName] on [[$box getTechLayer] getName], above [$limit getName]"
      }
    }
  }
}

# ============================================================================
# Scan chains
# ============================================================================

if {$stage eq "floorplan"} {
  if {[llength $faults]} {
    error "check_floorplan: [llength $faults] faults in the floorplan of $level"
  }
  puts "check_floorplan: the floorplan of $level meets its targets"
  exit 0
}

# Each chain runs from scan_in[k] through the scan inputs to scan_out[k].
set on_chain {}
set lengths  {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm [lindex $scan_ports 0]\[$chain\]]
  set net  [$port getNet]
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 3} {
      fault "chain $chain splits or stops after [expr {$last eq "" ? "its input" : $last}] ([expr {[llength $loads] / 3}] scan loads)"
      break
    }
    lassign $loads kind load inverted
    if {$inverted} {
      fault "chain $chain is inverted after [expr {$last eq "" ? "its input" : $last}]"
    }
    if {$kind eq "port"} {
      if {[$load getName] ne "[lindex $scan_ports 1]\[$chain\]"} {
        fault "chain $chain ends at [$load getName]"
      }
      break
    }
    set flop [$load getInst]
    if {[dict exists $on_chain [$flop getName]]} {
      fault "chain $chain runs into [$flop getName] a second time"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set last [$flop getName]
    set net [[$flop findITerm Q] getNet]
  }
  foreach pattern $scan_last_exclude {
    if {[string match $pattern $last]} {
      fault "chain $chain ends on the synchronizer stage $last"
    }
  }
  lappend lengths $length
  puts "Chain $chain: $length flops"
}

# At the top, the lanes' chains run from the ports through the spine to each
# lane (chains 4k+4 to 4k+7 to lane k) and back through its clamps.
if {$level eq "stawell"} {
  set chain $scan_chains
  while {[set in_port [$block findBTerm "[lindex $scan_ports 0]\[$chain\]"]] ne "NULL"} {
    set lane  "u_lane[expr {($chain - $scan_chains) / 4}]"
    set bit   [expr {($chain - $scan_chains) % 4}]
    set found 0
    set nets  [list [$in_port getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getName] eq $lane && [[$iterm getMTerm] getName] eq "scan_in\[$bit\]"} {
          set found 1
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
    if {!$found} {
      fault "scan_in\[$chain\] does not reach $lane/scan_in\[$bit\]"
    }

    set found 0
    set nets  [list [[$block findBTerm "[lindex $scan_ports 1]\[$chain\]"] getNet]]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
      set inputs {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[$inst getName] eq $lane && [[$iterm getMTerm] getName] eq "scan_out\[$bit\]"} {
            set found 1
          } elseif {![[$inst getMaster] isBlock]
                    && ![regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} [[$inst getMaster] getName]]} {
            # Any gate but a register: the clamp, the test-mode gate and
            # repair's buffers and inverters lie on the way
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
              }
            }
          }
        }
      }
      set nets $inputs
    }
    if {!$found} {
      fault "scan_out\[$chain\] is not driven from $lane/scan_out\[$bit\]"
    }
    incr chain
  }
  puts "Lane chains: [expr {$chain - $scan_chains}] through the lanes"
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      fault "scan flop [$inst getName] is on no chain"
    }
  }
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  fault "chains are not balanced: $lengths flops"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $faults]} {
  error "check_floorplan: [llength $faults] faults in $level"
}
puts "check_floorplan: $level meets its floorplan and scan targets ($flops scan flops)"
