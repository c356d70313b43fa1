# ============================================================================
# spares.tcl : spare modules placed by region before placement
# ============================================================================

source [file dirname [info script]]/common.tcl

source $flow_dir/settings/spare_module.tcl

read_db $results/3_grid.odb
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# ============================================================================
# Regions
# ============================================================================

# Row segments of each region, as {x0 y0 x1 y1} in um. A row that crosses
# a region's edge is split there.
set lane_south 1e9
set lane_north -1e9
set hub_west   1e9
set hub_east   -1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$level eq "stawell" && $master eq $lane_master} {
    set lane_south [expr {min($lane_south, [um [$box yMin]])}]
    set lane_north [expr {max($lane_north, [um [$box yMax]])}]
  }
  if {$level eq "stawell" && $master eq $sram_master} {
    set hub_west [expr {min($hub_west, [um [$box xMin]])}]
    set hub_east [expr {max($hub_east, [um [$box xMax]])}]
  }
}

proc row_regions {x0 y0 x1 y1} {
  set y [expr {($y0 + $y1) / 2.0}]
  if {$::level ne "stawell"} {
    return [list core $x0 $x1]
  }
  if {$y >= $::lane_north} {
    return [list north $x0 $x1]
  }
  set parts {}
  if {$y < $::lane_south} {
    foreach {name from to} [list spine_west -1e9 $::hub_west hub_south $::hub_west $::hub_east spine_east $::hub_east 1e9] {
      set a [expr {max($x0, $from)}]
      set b [expr {min($x1, $to)}]
      if {$b - $a > 1.0} {
        lappend parts $name $a $b
      }
    }
    return $parts
  }
  if {$x0 >= $::hub_west && $x1 <= $::hub_east} {
    return [list hub_channel $x0 $x1]
  }
  error "spares: row at $x0 $y0 lies in no region"
}

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  foreach {region a b} [row_regions [um [$box xMin]] $y0 [um [$box xMax]] $y1] {
    dict lappend segments $region [list $a $y0 $b $y1 $row]
  }
}
set regions [dict keys $segments]

# ============================================================================
# Cells per region
# ============================================================================

# The cells of each region are counted on a trial placement, which is then
# undone. Module regions (the AHB slave) count the cells of their module
# wherever they lie, and those cells count nowhere else.
global_placement -density $place_density -skip_io

proc region_at {x y} {
  foreach region $::regions {
    foreach segment [dict get $::segments $region] {
      lassign $segment x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $region
      }
    }
  }
  return ""
}

set cells {}
foreach region $regions {
  dict set cells $region 0
}
set module_sum {}
foreach {region pattern} $spare_module_regions {
  dict set cells $region 0
  dict set module_sum $region {0.0 0.0}
}
set movable {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lappend movable $inst
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set region ""
  foreach {name pattern} $spare_module_regions {
    if {[string match $pattern [$inst getName]]} {
      set region $name
      lassign [dict get $module_sum $name] sx sy
      dict set module_sum $name [list [expr {$sx + $x}] [expr {$sy + $y}]]
    }
  }
  if {$region eq ""} {
    set region [region_at $x $y]
  }
  if {$region ne ""} {
    dict incr cells $region
  }
}
foreach inst $movable {
  $inst setPlacementStatus NONE
}

# ============================================================================
# Modules per region
# ============================================================================

# A share of the level's cells, split by the regions' cells with the
# largest remainders, then each region raised to what its distance limit
# needs.
set module_size [dict size $spare_masters]
set total 0
dict for {region count} $cells {
  incr total $count
}
set wanted [expr {int(ceil($spare_share * $total / double($module_size)))}]
set by_share {}
set remainders {}
set given 0
dict for {region count} $cells {
  set exact [expr {$wanted * $count / double($total)}]
  dict set by_share $region [expr {int($exact)}]
  incr given [expr {int($exact)}]
  lappend remainders [list $region [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $wanted} break
  dict incr by_share [lindex $entry 0]
  incr given
}

# Largest distance from the points of a region's segments to the nearest
# of the given centres, sampled every 5 um
proc worst_distance {region centres} {
  set worst 0.0
  foreach segment [dict get $::segments $region] {
    lassign $segment x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2.0}]
    set steps [expr {max(1, int(ceil(($x1 - $x0) / 5.0)))}]
    for {set step 0} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
      set nearest 1e9
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  return $worst
}

# The point of a region's segments nearest to (x, y)
proc snap {region x y} {
  set best {}
  set best_distance 1e9
  foreach segment [dict get $::segments $region] {
    lassign $segment x0 y0 x1 y1
    set sx [expr {min(max($x, $x0 + $::module_half), $x1 - $::module_half)}]
    if {$x1 - $x0 < 2 * $::module_half} continue
    set sy [expr {($y0 + $y1) / 2.0}]
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $sx $sy]
    }
  }
  return $best
}

# Centres on a grid of the given pitch over each region's extent, each
# snapped onto a segment, duplicates dropped
proc grid_centres {region pitch} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach segment [dict get $::segments $region] {
    lassign $segment a b c d
    set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
  }
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
  set lines   [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
  set centres {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      set point [snap $region [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] \
                              [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $lines}]]
      if {$point ne "" && $point ni $centres} {
        lappend centres $point
      }
    }
  }
  return $centres
}

# Each row of a module is as wide as its widest row
set spare_row_width 0.0
foreach row_cells [list $spare_first_row $spare_second_row] {
  set width 0.0
  foreach suffix $row_cells {
    set width [expr {$width + [um [[[ord::get_db] findMaster [dict get $spare_masters $suffix]] getWidth]]}]
  }
  set spare_row_width [expr {max($spare_row_width, $width)}]
}
set module_half [expr {$spare_row_width / 2.0 + 1.0}]
set plan {}
set for_distance {}
foreach region $regions {
  set pitch [expr {2.0 * $spare_distance}]
  set centres [grid_centres $region $pitch]
  while {[worst_distance $region $centres] > $spare_distance} {
    set pitch [expr {$pitch * 0.9}]
    set centres [grid_centres $region $pitch]
  }
  dict set for_distance $region [llength $centres]
  while {[llength $centres] < [dict get $by_share $region]} {
    set pitch [expr {$pitch * 0.9}]
    set centres [grid_centres $region $pitch]
  }
  dict set plan $region $centres
}

# A module region's modules stand side by side at its cells' centroid, on
# the nearest segment of the region that holds that point.
foreach {region pattern} $spare_module_regions {
  set count [expr {max(1, [dict get $by_share $region])}]
  dict set for_distance $region 0
  lassign [dict get $module_sum $region] sx sy
  set cx [expr {$sx / max(1, [dict get $cells $region])}]
  set cy [expr {$sy / max(1, [dict get $cells $region])}]
  set home [region_at $cx $cy]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [snap $home [expr {$cx + ($k - ($count - 1) / 2.0) * 3.0 * $module_half}] $cy]
  }
  dict set plan $region $centres
  dict set segments $region [dict get $segments $home]
}

# ============================================================================
# Modules
# ============================================================================

# Each module takes two neighbouring rows: the flops with their ties in
# the first, the gates and their ties in the second. Every input is tied
# within the module, at most spare_tie_loads loads to a tie.
proc row_at {region x y} {
  foreach segment [dict get $::segments $region] {
    lassign $segment x0 y0 x1 y1 row
    if {$y >= $y0 && $y < $y1 && $x - $::module_half >= $x0 && $x + $::module_half <= $x1} {
      return $row
    }
  }
  return ""
}

set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_net  [[$block findBTerm $scan_enable] getNet]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set placed_modules 0
set instances {}
set spare_log [open $results/spares.tsv w]
puts $spare_log "# region\tmodule\tx_um\ty_um"

foreach region [dict keys $plan] {
  set index 0
  foreach centre [dict get $plan $region] {
    lassign $centre cx cy
    set module [format "spare_%s_%02d" $region $index]
    incr index

    # The two rows: the snapped one and the one above, else below
    set first [row_at $region $cx $cy]
    set second [row_at $region $cx [expr {$cy + $row_height}]]
    if {$second eq ""} {
      set second [row_at $region $cx [expr {$cy - $row_height}]]
    }
    if {$first eq "" || $second eq ""} {
      error "spares: no two rows for $module at $cx $cy"
    }

    # Tie nets
    set ties {}
    foreach {suffix master pin} $spare_ties {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${module}_$suffix]
      set net [odb::dbNet_create $block ${module}_${suffix}_tie]
      [$tie findITerm $pin] connect $net
      dict set ties $suffix $net
      dict set instances ${module}_$suffix $tie
    }

    # Cells and their inputs
    foreach {suffix master connections} $spare_cells {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${module}_$suffix]
      foreach {pin source} $connections {
        switch -- $source {
          clock   { [$inst findITerm $pin] connect $clock_net }
          scan    { [$inst findITerm $pin] connect $scan_net }
          chain   { }
          default { [$inst findITerm $pin] connect [dict get $ties $source] }
        }
      }
      dict set instances ${module}_$suffix $inst
    }

    # Repair may neither buffer the tie nets nor size or remove the cells.
    # The flops stay free, because the clock tree builder must connect
    # them.
    dict for {suffix net} $ties {
      $net setDoNotTouch 1
    }

    # Places, west to east in each row from the module's west edge
    foreach row [list $first $second] row_cells [list $spare_first_row $spare_second_row] {
      set box [$row getBBox]
      set origin [um [$box xMin]]
      set x [expr {$origin + round(($cx - $spare_row_width / 2.0 - $origin) / $site_width) * $site_width}]
      foreach suffix $row_cells {
        set inst [dict get $instances ${module}_$suffix]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {round($x * $::dbu)}] [$box yMin]
        $inst setPlacementStatus FIRM
        if {![string match flop* $suffix]} {
          $inst setDoNotTouch 1
        }
        set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
      }
    }
    puts $spare_log [format "%s\t%s\t%.2f\t%.2f" $region $module $cx $cy]
    incr placed_modules
  }
}
close $spare_log

# ============================================================================
# Report
# ============================================================================

puts [format "%-12s %8s %9s %12s %7s %10s" region cells by_share for_distance placed worst_um]
dict for {region centres} $plan {
  set worst -
  if {$region in $regions} {
    set worst [format %.1f [worst_distance $region $centres]]
  }
  puts [format "%-12s %8d %9d %12d %7d %10s" $region [dict get $cells $region] [dict get $by_share $region] \
    [dict get $for_distance $region] [llength $centres] $worst]
}
puts "Spares: $placed_modules modules of $module_size cells, $wanted by share of $total cells"

global_connect

write_db  $results/3_spares.odb
write_def $results/3_spares.def
