# ============================================================================
# floorplan_lane.tcl : lane outline, SRAM places, rows and pins
# ============================================================================

source [file dirname [info script]]/common.tcl

read_verilog $results/synth.v
link_design $level
read_sdc constraints/$level.sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ============================================================================
# Outline
# ============================================================================

# Standard-cell area after scan insertion, with each flop at its scan twin's
# size.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set macro [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]

# Two SRAMs stand side by side on the north edge, their halos touching, so
# they set the core width. Each SRAM with its halo takes the same area of
# the core wherever it stands against the core's edges, and the height is
# a fixed number of rows, the utilization following from it.
set core_width  [expr {ceil((2.0 * ($macro_width + $macro_halo)) / $site_width) * $site_width}]
set macro_block [expr {3.0 * ($macro_width + $macro_halo) * ($macro_height + $macro_halo)}]
set core_height [expr {$core_rows * $row_height}]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_block)}]

# The core starts on the site and row grid, which the tracks share.
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width  [expr {$core_width  + 2.0 * $core_x}]
set die_height [expr {$core_height + 2.0 * $core_y}]
if {$die_height > $die_height_max} {
  error "floorplan_lane: die height $die_height exceeds $die_height_max um"
}

puts [format "Floorplan: cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ============================================================================
# SRAMs
# ============================================================================

set core   [$block getCoreArea]
set west   [expr {double([$core xMin]) / $dbu}]
set south  [expr {double([$core yMin]) / $dbu}]
set east   [expr {double([$core xMax]) / $dbu}]
set north  [expr {double([$core yMax]) / $dbu}]

dict for {name place} $macro_places {
  lassign $place corner orientation
  set found [get_cells -hierarchical -filter "ref_name == $macro_master" $name.*]
  if {[llength $found] != 1} {
    error "floorplan_lane: no single SRAM under $name"
  }
  switch $corner {
    north_west { set x $west;                          set y [expr {$north - $macro_height}] }
    north_east { set x [expr {$east - $macro_width}];  set y [expr {$north - $macro_height}] }
    south_west { set x $west;                          set y $south }
  }
  place_macro -macro_name [get_full_name $found] -location [list $x $y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows stay out of each SRAM's halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================

# Each interface gets a stretch of the east half of the south edge, in
# proportion to its pins, with the pins in bus order.
set pin_names {}
set pin_total 0
foreach {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  dict set pin_names $group [lsort -dictionary -unique $names]
  incr pin_total [llength [dict get $pin_names $group]]
}
if {$pin_total != [llength [$block getBTerms]]} {
  error "floorplan_lane: $pin_total of [llength [$block getBTerms]] ports belong to a pin group"
}

set pins_west  [expr {$die_width / 2.0}]
set pins_east  [expr {$die_width - $macro_halo}]
set group_gap  10.0
set stretch    [expr {($pins_east - $pins_west - $group_gap * ([dict size $pin_names] - 1)) / $pin_total}]
set start      $pins_west
dict for {group names} $pin_names {
  set end [expr {$start + $stretch * [llength $names]}]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $start $end] -pin_names $names -group -order
  set start [expr {$end + $group_gap}]
}

place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance $pin_spacing

write_db $results/1_floorplan.odb
