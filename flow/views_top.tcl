# ============================================================================
# views_top.tcl : hand-off views of the top for one corner
# ============================================================================

# As for the lane, each corner's timing model is written in a session of its
# own, from constraints without port drivers (SDC_NO_DRIVERS=1). With
# several corners loaded, the fast model would take the slow delays.

source [file dirname [info script]]/common.tcl

set views $::env(VIEWS_OUT)
file mkdir $views

# Mode
# VIEWS_MODE names a test mode whose model is wanted; the functional
# session also writes the abstract, netlist, SPEF and constraints.
set mode func
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
}
if {$mode ni $timing_modes} {
  error "views_top: unknown mode $mode"
}

# A missing lane view would leave the lanes untimed in the model.
if {![file exists $::env(LANE_VIEWS)/stawell_lane_$corner.lib]} {
  error "views_top: no lane timing view for corner $corner in $::env(LANE_VIEWS)"
}

read_db $results/9_eco.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/$level.sdc
unset ::env(SIGNOFF_MODE)
set_propagated_clock [all_clocks]
wire_values
set_extraction_rules_file $platform/rcx_patterns.rules

# Timing model
# The hand-off models are timed with sign-off's parasitics of the corner
# (VIEWS_SPEF). The layout's own extraction put the earliest clock to
# output up to 44 ps later than sign-off did, at the slow corner.
if {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
} else {
  extracted_parasitics
}
report_clock_latency -digits 3
set model stawell_$corner
if {$mode ne "func"} {
  set model stawell_${mode}_$corner
}
write_timing_model -library_name $model -cell_name stawell $views/$model.lib

if {$mode eq "func" && $corner eq "slow"} {
  # Abstract
  write_abstract_lef -bloat_occupied_layers $views/stawell.lef

  # Netlist
  # Fill cells have no signal pins and stay out of the netlist. Antenna
  # cells and ties stay, so that it matches the layout.
  set fill_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isFiller]} {
        lappend fill_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill_masters $views/stawell.v

  # Parasitics
  # The kit's extraction rules hold one model, so the slow session writes
  # the only SPEF, with its couplings.
  extract_parasitics
  write_spef $views/stawell_$corner.spef

  # Constraints
  # One file a mode and grade, written flat, with the port budgets as
  # numbers. Each read restates every constraint of the mode, so the
  # models above keep the 125 MHz grade's.
  foreach grade {125 115} {
    set ::env(DSP_GRADE) $grade
    foreach mode $timing_modes {
      set ::env(SIGNOFF_MODE) $mode
      read_sdc -mode $mode constraints/$level.sdc
      write_sdc -mode $mode -map_hpins $views/stawell_${mode}_$grade.sdc
    }
  }
  unset ::env(SIGNOFF_MODE) ::env(DSP_GRADE)
}
