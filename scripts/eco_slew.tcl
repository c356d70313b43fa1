# ============================================================================
# eco_slew.tcl : slew of the ECO's new and rerouted nets
# ============================================================================

set corner $::env(ECO_CORNER)
set top    $::env(ECO_SIGNOFF)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cells  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

#                 cells            SRAMs            parasitics
set corner_table {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C   typ_1p20V_25C  }
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corner_table $corner] cell_corner sram_corner spef_corner

read_liberty $cells/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(ECO_LANE_VIEWS)/stawell_lane_$corner.lib
read_verilog $top/layout/final.v
link_design stawell
read_spef $top/parasitics/$spef_corner.spef

# Functional mode, as sign-off reads it
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set sdc_file constraints/stawell.sdc
if {[info exists ::env(ECO_SDC)]} {
  set sdc_file $::env(ECO_SDC)
}
source $sdc_file
set_propagated_clock [all_clocks]

# Data transition limit of the constraints
set data_limit ""
set sdc [open $sdc_file]
while {[gets $sdc line] >= 0} {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
    set data_limit $value
  }
}
close $sdc
if {$data_limit eq ""} {
  puts "ECO SLEW FAIL: no data transition limit in the constraints"
  exit 1
}

# ============================================================================
# Nets of the list
# ============================================================================

set list [open $::env(ECO_NETS)]
set counts {}
set worst {}
set faults {}
while {[gets $list line] >= 0} {
  lassign $line kind name
  if {$kind eq "removed"} continue
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {$net eq ""} {
    # Supply, physical and unloaded nets are not in the netlist
    dict incr counts "$kind not in netlist"
    continue
  }
  dict incr counts $kind
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      lappend faults "no slew at [get_full_name $pin]"
      continue
    }
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
  }
}
close $list

puts "ECO SLEW corner $corner, data transition limit of the constraints: $data_limit ns"
set over 0
dict for {kind count} $counts {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] slew pin
    puts [format "ECO SLEW %-9s %5d nets, worst %.3f ns at %s" $kind $count $slew $pin]
    if {$slew > $data_limit} {
      incr over
    }
  } else {
    puts [format "ECO SLEW %-24s %5d nets" $kind $count]
  }
}
report_check_types -max_slew -violators
if {[llength $faults]} {
  puts "ECO SLEW FAIL: [llength $faults] pins without a slew, first [lindex $faults 0]"
  exit 1
}
if {$over} {
  puts "ECO SLEW FAIL: $over kinds of net over $data_limit ns"
  exit 1
}
puts "ECO SLEW PASS $corner"
