# ============================================================================
# eco_spares.tcl : metal-only ECO by rewiring spare cells
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $::env(ECO_BASE)
read_modes $timing_corners
reread_modes

# The ECO's own exceptions in every mode
foreach mode $timing_modes {
  set ::env(SIGNOFF_MODE) $mode
  set_mode $mode
  read_sdc -mode $mode constraints/level_floor_eco.sdc
}
unset ::env(SIGNOFF_MODE)
set_mode [lindex $timing_modes 0]
wire_values
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use_cells
routing_layers
foreach {layer share} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]

# Cells and places of the base, which the ECO may not change
proc cell_table {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $table
}
set base_cells [cell_table]

# ============================================================================
# Rewiring
# ============================================================================

set touched {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_spares: no instance $name"
  }
  return $inst
}

proc base_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_spares: $name/$pin is on no net"
  }
  $net setDoNotTouch 0
  dict set ::touched [$net getName] $net
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::touched $name $net
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco_spares: no net $name"
  }
  return $net
}

# A used spare is freed from its dont_touch, and so are the tie nets it
# leaves.
proc free_spare {name} {
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    error "eco_spares: $name is no spare"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
    }
  }
}

proc rewire {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_spares: $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

set renames {}
proc rename_spare {name new_name} {
  set inst [find_inst $name]
  $inst rename $new_name
  lappend ::renames $name $new_name
}

global_route -start_incremental
source $::env(ECO_PLAN)

# Wires of every net whose pins changed are routed again.
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

detailed_route -output_drc $results/9_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64
global_connect

# ============================================================================
# Metal only
# ============================================================================

# No cell is added, removed, moved, resized or turned.
set eco_cells [cell_table]
set changed 0
dict for {id entry} $base_cells {
  if {![dict exists $eco_cells $id] || [dict get $eco_cells $id] ne $entry} {
    puts "ECO: cell $id changed: $entry"
    incr changed
  }
}
if {$changed || [dict size $eco_cells] != [dict size $base_cells]} {
  error "eco_spares: $changed cells changed, [dict size $eco_cells] against [dict size $base_cells]"
}
puts "ECO: [dict size $eco_cells] cells as in the base, [expr {[llength $renames] / 2}] renamed, $rerouted nets routed again"

set file [open $results/renames.tsv w]
puts $file "# spare\tname"
foreach {name new_name} $renames {
  puts $file "$name\t$new_name"
}
close $file

write_db  $results/9_eco.odb
write_def $results/9_eco.def

# ============================================================================
# Checks and reports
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
