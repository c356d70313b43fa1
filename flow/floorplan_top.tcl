# ============================================================================
# floorplan_top.tcl : strip outline, lanes, hub SRAMs, rows and pins
# ============================================================================

source [file dirname [info script]]/common.tcl

read_verilog $results/synth.v
link_design $level
read_sdc constraints/$level.sdc

# Isolation clamps
# The UPF names every clamp, and each lane output must meet its clamp first,
# so repair may neither swap the clamps nor buffer the nets that feed them.
set clamps [get_cells -quiet {u_port*.u_clamp.g_bit*.u_and}]
if {[llength $clamps] != 172} {
  error "expected 172 isolation clamps, found [llength $clamps]"
}
set_dont_touch $clamps
set clamp_inputs {}
foreach clamp $clamps {
  lappend clamp_inputs [get_nets -of_objects [get_pins -of_objects $clamp -filter "direction == input && name == A"]]
}
set_dont_touch $clamp_inputs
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

proc on_sites {value} {
  expr {round($value / $::site_width) * $::site_width}
}

# ============================================================================
# Outline
# ============================================================================

set lane [[ord::get_db] findMaster $lane_master]
set lane_width  [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_long   [expr {double([$sram getWidth]) / $dbu}]
set sram_short  [expr {double([$sram getHeight]) / $dbu}]

# Lanes and hub stand on the site grid, so that the lanes' pins meet the
# top's tracks, and the channels are rounded down to it.
set core_x  [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y  [expr {ceil($core_margin / $row_height) * $row_height}]
set channel [expr {floor($lane_channel / $site_width) * $site_width}]
set hub_span [expr {floor($hub_width / $site_width) * $site_width}]
set lane_y   [expr {$core_y + ceil($spine_height / $row_height) * $row_height}]

set lane_x {}
set x $core_x
foreach {name orientation} $lanes_west {
  dict set lane_x $name [list $x $orientation]
  set x [expr {$x + $lane_width + $channel}]
}
set hub_west $x
set hub_east [expr {$hub_west + $hub_span}]
set x [expr {$hub_east + $channel}]
foreach {name orientation} $lanes_east {
  dict set lane_x $name [list $x $orientation]
  set x [expr {$x + $lane_width + $channel}]
}
set core_east [expr {$x - $channel}]

# The hub's SRAMs stand upright from the top of the spine, with room above
# them for the stream's way into their channels.
set top_of [expr {max($lane_y + $sram_long + $north_margin, $lane_y + $lane_height)}]
set core_north [expr {$core_y + ceil(($top_of - $core_y) / $row_height) * $row_height}]

set die_width  [expr {$core_east + $core_x}]
set die_height [expr {$core_north + $core_y}]

puts [format "Floorplan: die %.2f x %.2f um, lanes at y %.2f, hub %.2f to %.2f, channels %.2f um" \
  $die_width $die_height $lane_y $hub_west $hub_east $channel]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_east $core_north]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ============================================================================
# Lanes and hub SRAMs
# ============================================================================

dict for {name place} $lane_x {
  lassign $place x orientation
  place_macro -macro_name $name -location [list $x $lane_y] -orientation $orientation -exact
}

# The SRAMs and spaces fill the hub's width, with what is left split
# between its two ends.
set used 0.0
foreach column $hub_columns {
  if {[llength $column] == 1} {
    set used [expr {$used + [lindex $column 0]}]
  } else {
    set used [expr {$used + $sram_short}]
  }
}
if {$used > $hub_span} {
  error "floorplan_top: the hub's columns take $used of $hub_span um"
}
set x [on_sites [expr {$hub_west + ($hub_span - $used) / 2.0}]]
foreach column $hub_columns {
  if {[llength $column] == 1} {
    set x [expr {$x + [lindex $column 0]}]
    continue
  }
  lassign $column name side
  set found [get_cells -hierarchical -filter "ref_name == $sram_master" $name.*]
  if {[llength $found] != 1} {
    error "floorplan_top: no single SRAM under $name"
  }
  set orientation [dict get {east R90 west R270} $side]
  place_macro -macro_name [get_full_name $found] -location [list [on_sites $x] $lane_y] -orientation $orientation -exact
  set x [expr {$x + $sram_short}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows stay out of each macro's halo, and none are left in the narrow
# channels beside the lanes, where no strap could feed them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ============================================================================
# Pins
# ============================================================================

# Every signal pin stands where release 1.3's abstract put it, so that a
# chip floorplanned with that abstract takes this block in its place. The
# table gives each pin's layer and shape in um.
set table [open $pin_table]
set placed 0
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  if {[string match "#*" $line] || [llength $fields] != 7 || [lindex $fields 1] ne "signal"} continue
  lassign $fields name use layer edge order position rect
  lassign $rect x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed
}
close $table
set signals 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  error "floorplan_top: $placed pins placed from $pin_table, $signals signal ports"
}
puts "Pins: $placed placed from $pin_table"

write_db $results/1_floorplan.odb
