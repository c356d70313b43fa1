# ============================================================================
# path_classes.tcl : worst setup path of each path class
# ============================================================================

# Sourced with a timed design loaded and class_report naming the output.
# At the top the lanes may be timing models (flow) or netlists under
# u_lane* (flat timing); the lane's datapath class is empty in the first.

proc class_paths {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set hub_srams  [get_cells -quiet {u_cap*.u_macro u_tpl*.u_macro u_held.u_macro u_work*.u_macro}]
set lane_cells [get_cells -quiet u_lane*/*]
if {[current_design] eq "stawell_lane"} {
  set lane_cells [get_cells *]
}
set data_pins  [all_registers -data_pins]
set stream_in  [get_ports -quiet {s_axis_t* m_est_ready ahb_h*}]
set stream_out [get_ports -quiet {s_axis_tready m_est_* ahb_h* irq}]

# Level to FIFO
# The status bits follow the FIFO's write select alone, so the class's worst
# path from these registers ends in the level bits.
set level_sources [get_cells -quiet {u_interp.g_lane*.metric_reg* u_interp.metric_current*
                                     u_interp.g_lane*.cand_reg* u_interp.lane[*}]
set level_words   [get_pins -quiet {u_fifo.g_word[*].word_reg[63]*/D u_fifo.g_word[*].word_reg[62]*/D
                                    u_fifo.g_word[*].word_reg[5]*/D  u_fifo.g_word[*].word_reg[4]*/D
                                    u_fifo.g_word[*].word_reg[3]*/D  u_fifo.g_word[*].word_reg[2]*/D
                                    u_fifo.g_word[*].word_reg[1]*/D  u_fifo.g_word[*].word_reg[0]*/D}]

set class_table [list \
  "SRAM read"      [list -through [get_pins -quiet -of_objects $hub_srams -filter "direction == output"]] \
  "SRAM inputs"    [list -to [get_pins -quiet -of_objects $hub_srams -filter "direction == input"]] \
  "clamp enable"   [list -from [get_cells -quiet u_regs.lane_iso*] \
                         -through [get_pins -quiet u_port*.u_clamp.g_bit*.u_and/B]] \
  "spine hop in"   [list -to [get_pins -quiet -of_objects [get_cells -quiet u_port*.spine_*] -filter "name == D"]] \
  "spine hop out"  [list -from [get_cells -quiet u_port*.spine_*] -to $data_pins] \
  "read-out hop"   [list -from [get_cells -quiet u_port*.top_*] -to $data_pins] \
  "input ports"    [list -from $stream_in -to $data_pins] \
  "output ports"   [list -to $stream_out] \
  "level to FIFO"  [list -from $level_sources -to $level_words] \
  "lane datapath"  [list -from $lane_cells -to $lane_cells] \
]

set report [open $class_report w]
puts $report [format "%-14s %8s  %s" class slack "startpoint -> endpoint"]
foreach {name arguments} $class_table {
  set empty 0
  foreach {option objects} $arguments {
    if {[llength $objects] == 0} {
      set empty 1
    }
  }
  if {$empty} {
    puts $report [format "%-14s %8s  %s" $name - "no such cells here"]
    continue
  }
  set worst [class_paths {*}$arguments]
  if {$worst eq ""} {
    puts $report [format "%-14s %8s  %s" $name - "no timed path"]
    continue
  }
  lassign $worst slack from to
  puts $report [format "%-14s %8.3f  %s -> %s" $name $slack $from $to]
}
close $report
