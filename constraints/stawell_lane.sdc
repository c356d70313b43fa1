# ============================================================================
# stawell_lane.sdc : lane partition constraints for every mode
# ============================================================================

# Mode
# Sign-off names the mode in SIGNOFF_MODE; synthesis and layout run func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func scan_shift mbist}} {
  error "stawell_lane.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================

# Grade
# The block is built in two speed grades (specification, section 13). Each
# names its dsp_clk period and setup uncertainty as a pair; the uncertainty
# is 3% of the period rounded up, never computed. DSP_GRADE (an environment
# or Tcl variable: sign-off sets it in each mode) picks the pair; synthesis
# and layout build the 125 MHz grade.
#                  period  setup
set grade_table {
  115             {8.695   0.261}
  125             {8.000   0.240}
}
set grade 125
if {[info exists ::env(DSP_GRADE)]} {
  set grade $::env(DSP_GRADE)
} elseif {[info exists ::DSP_GRADE]} {
  set grade $::DSP_GRADE
}
if {![dict exists $grade_table $grade]} {
  error "stawell_lane.sdc: unknown grade $grade"
}
lassign [dict get $grade_table $grade] grade_period grade_setup

#                  period  setup uncertainty
set clock_table [subst {
  func            {$grade_period $grade_setup}
  mbist           {$grade_period $grade_setup}
  scan_shift      {50.0 1.5}
}]
set period       [lindex [dict get $clock_table $mode] 0]
set setup_margin [lindex [dict get $clock_table $mode] 1]

create_clock -name dsp_clk -period $period [get_ports dsp_clk]
set_clock_uncertainty -setup $setup_margin [get_clocks dsp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dsp_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Transition limits
# The clock limit is sign-off's 150 ps at typical clock pins scaled to the
# slow corner; data edges stay in the middle of the cells' tables.
set_max_transition 0.85 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]

# ============================================================================
# Mode pins
# ============================================================================

# test_mode and scan_en are static in each mode; shift and capture are
# told apart by scan_en alone.
#                  test_mode  scan_en
set case_table {
  func            {0          0}
  mbist           {1          0}
  scan_shift      {1          1}
}

# Functional use holds both test pins low; memory BIST runs at speed with
# test_mode high and shift off; scan shift raises both.
set_case_analysis [lindex [dict get $case_table $mode] 0] [get_ports test_mode]
set_case_analysis [lindex [dict get $case_table $mode] 1] [get_ports scan_en]

# ============================================================================
# Ports
# ============================================================================

# Drivers and loads
# Block views are written without drivers, since the timing model would
# count the driver into every arc (SDC_NO_DRIVERS=1).
if {![info exists ::env(SDC_NO_DRIVERS)] || $::env(SDC_NO_DRIVERS) ne "1"} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# Budgets at the lane pins
# Every lane input is launched by a top register placed beside the lane's
# pins, so it arrives after that register's clock-to-output, the short wire
# to the pin and the skew between the two trees. Every lane output passes a
# top clamp (one AND gate) into a top register beside the pins, which needs
# the wire, the gate, its setup time and the same skew. Both take well
# under 30% of the period at the slow corner, which leaves the lane 70% for
# a path from its pin to its first register and from its last register to
# its pin. In scan shift the top's chains run from the west edge with 20% of
# the period outside the block and at most 10% on the way to the lane.
set budget [expr {0.30 * $period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]

set_input_delay  {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0     [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0     [all_outputs]
