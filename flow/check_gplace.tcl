# ============================================================================
# check_gplace.tcl : constraints, macros and supplies after global placement
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results/4_gplace.odb

# Every query in the constraints must find something, unless it says
# -quiet.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::flow_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::flow_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "check_gplace: QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc constraints/$level.sdc
wire_values

set faults {}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Timing
# ============================================================================

estimate_parasitics -placement
check_setup -unconstrained_endpoints -verbose > $results/4_gplace_unconstrained.txt
if {[file size $results/4_gplace_unconstrained.txt] > 0} {
  lappend faults "unconstrained endpoints, see $results/4_gplace_unconstrained.txt"
}

# ============================================================================
# Macros
# ============================================================================

# Placed and fixed, inside the core, on the manufacturing grid and apart
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every instance is on a supply net.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open_pins
        if {$open_pins <= 10} {
          puts "Open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
if {$open_pins} {
  lappend faults "$open_pins supply pins are on no supply net"
}

# Cells are not yet in rows, so the grid is judged as at the floorplan.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend faults "supply [$net getName] is not connected: $message"
    }
  }
}

# ============================================================================
# Netlist and DEF for the checks that follow
# ============================================================================

write_def     $results/4_gplace.def
write_verilog $results/4_gplace.v

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAULT: $fault"
  }
  error "check_gplace: [llength $faults] faults"
}
puts "check_gplace: no fault"
