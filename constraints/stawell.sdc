# ============================================================================
# stawell.sdc : top level constraints for every mode
# ============================================================================

# Mode
# Sign-off names the mode in SIGNOFF_MODE; synthesis and layout run func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func lanes_off scan_shift mbist}} {
  error "stawell.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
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
  error "stawell.sdc: unknown grade $grade"
}
lassign [dict get $grade_table $grade] grade_period grade_setup

# The tester shifts both clock ports at 20 MHz.
#                  dsp_clk         hclk
#                  period  setup   period  setup
set clock_table [subst {
  func            {$grade_period $grade_setup 20.0 0.6}
  lanes_off       {$grade_period $grade_setup 20.0 0.6}
  mbist           {$grade_period $grade_setup 20.0 0.6}
  scan_shift      {50.0 1.5 50.0 1.5}
}]
lassign [dict get $clock_table $mode] dsp_period dsp_setup ahb_period ahb_setup

create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
create_clock -name hclk    -period $ahb_period [get_ports hclk]

set_clock_uncertainty -setup $dsp_setup [get_clocks dsp_clk]
set_clock_uncertainty -setup $ahb_setup [get_clocks hclk]
set_clock_uncertainty -hold  0.05       [get_clocks {dsp_clk hclk}]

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

#                  test_mode  scan_en
set case_table {
  func            {0          0}
  lanes_off       {0          0}
  mbist           {1          0}
  scan_shift      {1          1}
}

# Functional use holds both test pins low; memory BIST runs at speed with
# test_mode high and shift off; scan shift raises both.
set_case_analysis [lindex [dict get $case_table $mode] 0] [get_ports test_mode]
set_case_analysis [lindex [dict get $case_table $mode] 1] [get_ports scan_en]

# Isolation
# With the lanes off, POWER.LANE_ISO holds 1 and every clamp output is 0.
# The bit has a reset value of 1, and the library's reset flops have only a
# clear, so synthesis may store its complement: the Q pin is then held at 0.
if {$mode eq "lanes_off"} {
  set iso_flop [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" *lane_iso*]
  if {[llength $iso_flop] != 1} {
    error "stawell.sdc: found [llength $iso_flop] LANE_ISO registers, expected one"
  }
  set iso_level 1
  if {[llength [get_pins -quiet -of_objects $iso_flop -filter "lib_pin_name == SET_B"]] == 0} {
    set iso_level 0
  }
  # LANE_ISO at 1 clamps every lane output to 0 while the lanes are off.
  set_case_analysis $iso_level [get_pins -of_objects $iso_flop -filter "lib_pin_name == Q"]
}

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

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set ahb_outside [at_mean_arrival hclk]

set stream_in  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tid*}]
set stream_out [get_ports s_axis_tready]
set est_in     [get_ports m_est_ready]
set est_out    [get_ports {m_est_data* m_est_valid}]
set ahb_in     [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_out    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set test_in    [get_ports {test_mode scan_en scan_in*}]
set test_out   [get_ports scan_out*]

# Budgets
# Functional modes take the neighbours' budgets; scan shift gives every
# port 20% of the shift period.
if {$mode eq "scan_shift"} {
  set stream_budget [expr {0.20 * $dsp_period}]
  set ahb_budget    [expr {0.20 * $ahb_period}]
} else {
  set stream_budget 3.5
  set ahb_budget    9.0
}
set test_budget [expr {0.20 * $dsp_period}]

# Sample stream
set_input_delay  {*}$dsp_outside -max $stream_budget $stream_in
set_input_delay  {*}$dsp_outside -min 0.0            $stream_in
set_output_delay {*}$dsp_outside -max $stream_budget $stream_out
set_output_delay {*}$dsp_outside -min 0.0            $stream_out

# Estimates
set_input_delay  {*}$dsp_outside -max $stream_budget $est_in
set_input_delay  {*}$dsp_outside -min 0.0            $est_in
set_output_delay {*}$dsp_outside -max $stream_budget $est_out
set_output_delay {*}$dsp_outside -min 0.0            $est_out

# AHB-Lite and interrupt
set_input_delay  {*}$ahb_outside -max $ahb_budget $ahb_in
set_input_delay  {*}$ahb_outside -min 0.0         $ahb_in
set_output_delay {*}$ahb_outside -max $ahb_budget $ahb_out
set_output_delay {*}$ahb_outside -min 0.0         $ahb_out

# Test
set_input_delay  {*}$dsp_outside -max $test_budget $test_in
set_input_delay  {*}$dsp_outside -min 0.0          $test_in
set_output_delay {*}$dsp_outside -max $test_budget $test_out
set_output_delay {*}$dsp_outside -min 0.0          $test_out

# ============================================================================
# Resets and crossings
# ============================================================================

# Both resets assert asynchronously. In functional use they are released
# through two-flop synchronizers, and in memory BIST, which bypasses the
# synchronizers, straight at the flops at any time. Each must release every
# flop that it reaches within one dsp_clk period; hold has no meaning for an
# asynchronous pin. In scan shift the tester moves them between clock edges,
# so they are timed as inputs like the test pins.
if {$mode ne "scan_shift"} {
  set resets [get_ports {dsp_rst_n hresetn}]
  set_max_delay -ignore_clock_latency $dsp_period -from $resets
  set_false_path -hold -from $resets

  # The lane's timing view takes the lane's own clock insertion delay (up to
  # 1.1 ns at the slow corner) off the recovery check at its rst_n pin, a
  # credit that a maximum delay ignoring clock latency must not give. The
  # reset into each lane is therefore held to that much less.
  set lane_insertion 1.2
  set_max_delay -ignore_clock_latency [expr {$dsp_period - $lane_insertion}] \
    -from $resets -to [get_pins u_lane*/rst_n]
} else {
  set_input_delay {*}$dsp_outside -max $stream_budget [get_ports dsp_rst_n]
  set_input_delay {*}$dsp_outside -min 0.0            [get_ports dsp_rst_n]
  set_input_delay {*}$ahb_outside -max $ahb_budget    [get_ports hresetn]
  set_input_delay {*}$ahb_outside -min 0.0            [get_ports hresetn]
}

# dsp_clk and hclk are asynchronous outside scan shift. Every crossing is a
# two-flop synchronizer or data held until a synchronized handshake has
# passed two destination flops, so a bound of one dsp_clk period keeps the
# held bits from skewing past the handshake. Hold is meaningless across
# unrelated clocks.
if {$mode ne "scan_shift"} {
  set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks dsp_clk] -to [get_clocks hclk]
  set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks hclk] -to [get_clocks dsp_clk]
  set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks dsp_clk]
}
