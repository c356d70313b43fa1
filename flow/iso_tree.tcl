# ============================================================================
# iso_tree.tcl : clamp enable tree from the middle of the spine
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# A tree cell at x y in um, fed from input_net, with a net of its own
proc add_iso_cell {name master x y input_net} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  place_at $inst $x $y
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  lappend ::iso_cells $inst
  lappend ::iso_nets $net
  return $net
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}

set iso_cells {}
set iso_nets  {}

# ============================================================================
# Clamps and their enable
# ============================================================================

# Synthesis leaves the clamps' B pins on a tree of fanout buffers below
# the gate that forms iso_en from LANE_ISO and test_mode. Every pin is
# traced up through those buffers to that gate's net, and the buffers are
# removed once the new tree drives the clamps.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set enables [dict create]
set enable_net ""
set old_buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match {u_port*.u_clamp.g_bit*.u_and} [$inst getName]]} continue
  if {![regexp {^u_port([0-3])\.} [$inst getName] -> lane]} {
    error "iso_tree: clamp [$inst getName] of no lane"
  }
  set iterm [$inst findITerm B]
  set net [$iterm getNet]
  while {[set driver [driver_of $net]] ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    dict set old_buffers [$driver getName] $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$enable_net eq ""} {
    set enable_net $net
  } elseif {$net ne $enable_net} {
    error "iso_tree: [$inst getName] traces to [$net getName], not [$enable_net getName]"
  }
  dict lappend enables $lane $iterm
}
set clamp_count [tcl::mathop::+ {*}[lmap lane [dict keys $enables] {llength [dict get $enables $lane]}]]
if {[dict size $enables] != 4 || $clamp_count != 172} {
  error "iso_tree: found $clamp_count clamps in [dict size $enables] lanes, expected 172 in 4"
}

set enable_gate [driver_of $enable_net]
set iso_flop [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] {u_regs.lane_iso*}] 0]
set iso_flop [$block findInst $iso_flop]
if {$enable_gate eq "" || $iso_flop eq "NULL"} {
  error "iso_tree: no driver of [$enable_net getName] or no LANE_ISO register"
}
puts [format "Isolation: %s (%s) drives %d clamps through %d buffers, from %s" \
  [$enable_gate getName] [[$enable_gate getMaster] getName] $clamp_count [dict size $old_buffers] [$iso_flop getName]]

# ============================================================================
# Spine
# ============================================================================

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set lane_bottom [tcl::mathfunc::min {*}[lmap lane $lanes {microns [[$lane getBBox] yMin]}]]
set hub_x [expr {([microns [[[lindex $lanes 1] getBBox] xMax]] + [microns [[[lindex $lanes 2] getBBox] xMin]]) / 2.0}]
set spine_y [expr {$lane_bottom - $iso_trunk_offset}]
puts [format "Isolation: centre at %.1f um, spine at y = %.1f um" $hub_x $spine_y]

# LANE_ISO and the gates that form iso_en stand at the middle of the spine.
place_at $iso_flop [expr {$hub_x - 20.0}] $spine_y
place_at $enable_gate $hub_x $spine_y
foreach iterm [$enable_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set gate [driver_of [$iterm getNet]]
  if {$gate ne "" && $gate ne $iso_flop && [llength [[$iterm getNet] getITerms]] == 2} {
    place_at $gate [expr {$hub_x - 10.0}] $spine_y
  }
}

# ============================================================================
# Trunk
# ============================================================================

# The centre driver feeds one driver each way, midway between that side's
# lanes, with repeaters at most iso_trunk_spacing apart. The clamps move
# off the gate's net, which keeps any other load.
set centre [add_iso_cell iso_tree_centre $iso_trunk_cell [expr {$hub_x + 10.0}] $spine_y $enable_net]

set lane_x [dict create]
foreach lane [dict keys $enables] {
  dict set lane_x $lane [lindex [centroid [dict get $enables $lane]] 0]
}
set side_nets [dict create]
foreach side {west east} members {{0 1} {2 3}} {
  set xs [lmap lane $members {dict get $lane_x $lane}]
  set side_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set repeaters [expr {int(ceil(abs($side_x - $hub_x) / $iso_trunk_spacing)) - 1}]
  set net $centre
  for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$hub_x + ($side_x - $hub_x) * $index / ($repeaters + 1.0)}]
    set net [add_iso_cell iso_tree_${side}_$index $iso_trunk_cell $x $spine_y $net]
  }
  set side_net [add_iso_cell iso_tree_$side $iso_trunk_cell $side_x $spine_y $net]
  foreach lane $members {
    dict set side_nets $lane $side_net
  }
  puts [format "Isolation: %s driver at %.1f um after %d repeaters" $side $side_x $repeaters]
}

# ============================================================================
# Lanes and leaves
# ============================================================================

# Each lane's driver stands at the centre of its clamps and feeds leaves
# of at most iso_leaf_loads clamps, taken in order along the lane's edge.
foreach lane [lsort [dict keys $enables]] {
  set pins [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} [dict get $enables $lane]]
  lassign [centroid $pins] x y
  set lane_net [add_iso_cell iso_tree_lane$lane $iso_lane_cell $x [expr {$y - $iso_leaf_offset}] \
    [dict get $side_nets $lane]]
  set groups [expr {int(ceil([llength $pins] / double($iso_leaf_loads)))}]
  set size [expr {int(ceil([llength $pins] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    lassign [centroid $members] x y
    set leaf_net [add_iso_cell iso_tree_lane${lane}_$group $iso_leaf_cell $x [expr {$y - $iso_leaf_offset}] $lane_net]
    foreach iterm $members {
      set clamp [$iterm getInst]
      set kept [$clamp isDoNotTouch]
      $clamp setDoNotTouch 0
      $iterm disconnect
      $iterm connect $leaf_net
      $clamp setDoNotTouch $kept
    }
  }
  puts [format "Isolation: lane %d driver with %d leaves" $lane $groups]
}

# Synthesis's fanout buffers without loads go. One that also fed other
# logic of the enable's net keeps those loads.
set removed 1
while {$removed} {
  set removed 0
  dict for {name buffer} $old_buffers {
    set net [[$buffer findITerm X] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      dict unset old_buffers $name
      set removed 1
    }
  }
}
dict for {name buffer} $old_buffers {
  set net [[$buffer findITerm X] getNet]
  puts [format "Isolation: buffer %s kept for %d other loads" $name [expr {[llength [$net getITerms]] - 1}]]
}

# Repair leaves the tree as built.
foreach inst $iso_cells {
  $inst setDoNotTouch 1
}
foreach net $iso_nets {
  $net setDoNotTouch 1
}
detailed_placement
