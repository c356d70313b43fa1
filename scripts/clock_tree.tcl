# ============================================================================
# clock_tree.tcl : clock tree slew and arrivals across the hierarchy
# ============================================================================

# Run by sta with CLOCK_MODE, CLOCK_CORNER (slow, typ or fast), FLAT_TOP and
# FLAT_LANE (the levels' sign-off folders) and CLOCK_OUT set.

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set out    $::env(CLOCK_OUT)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cells  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# The kit has its fast SRAM views at -55 C only.
set corner_table {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C   typ_1p20V_25C  }
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corner_table $corner] cell_corner sram_corner spef_corner

read_liberty $cells/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib

read_verilog $::env(FLAT_LANE)/layout/final.v
read_verilog $::env(FLAT_TOP)/layout/final.v
link_design stawell

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(FLAT_TOP)/parasitics/$spef_corner.spef
set lanes {}
foreach lane [get_cells -filter "ref_name == stawell_lane"] {
  lappend lanes [get_full_name $lane]
}
set lanes [lsort $lanes]
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE)/parasitics/$spef_corner.spef
}

# Drivers without parasitics, whole or in part, as the timer lists them
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation

set unannotated {}
set listed 0
set expected 0
set headings 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr expected $count
    incr headings
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated [string map {\\ {}} $name] 1
    incr listed
  }
}
if {$headings != 2 || $listed != $expected} {
  error "clock_tree.tcl: parasitic annotation report not understood"
}

# ============================================================================
# Constraints
# ============================================================================

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source constraints/stawell.sdc
# An ECO top's own exceptions follow the top's constraints.
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Clock path transition limits as the timer holds them, in ns
write_sdc -no_timestamp $out/constraints.sdc
set limits {}
set file [open $out/constraints.sdc]
while {[gets $file line] >= 0} {
  if {![string match "set_max_transition *" $line] || [string match "*-data_path*" $line]} {
    continue
  }
  if {[regexp {\s([0-9.]+) \[get_clocks \{?([^\]\}]+)\}?\]$} $line -> value names]} {
    foreach name $names {
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
}
close $file

# ============================================================================
# Tree walk
# ============================================================================

# What each library cell passes on and where it is clocked, from its arcs
proc cell_arcs {cell} {
  set name [$cell name]
  if {[info exists ::through($name)]} {
    return $name
  }
  set ::through($name) {}
  set ::clocked($name) {}
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    if {$from eq "NULL"} {
      continue
    }
    set role [$arcs role]
    if {$role eq "combinational"} {
      dict lappend ::through($name) [$from name] [[$arcs to] name]
    } elseif {$role eq "Reg Clk to Q"} {
      dict set ::clocked($name) [$from name] register
    } elseif {$role eq "Latch En to Q"} {
      dict set ::clocked($name) [$from name] latch
    } elseif {$role in {setup hold recovery removal} && ![dict exists $::clocked($name) [$from name]]} {
      dict set ::clocked($name) [$from name] check
    }
  }
  set ::cell_kind($name) logic
  if {[get_property $cell is_buffer]} {
    set ::cell_kind($name) buffer
  } elseif {[get_property $cell is_inverter]} {
    set ::cell_kind($name) inverter
  } elseif {[get_property $cell is_memory]} {
    set ::cell_kind($name) memory
  }
  return $name
}

proc level_of {name} {
  foreach lane $::lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return top
}

proc add_pin {clock pin kind} {
  set name [get_full_name $pin]
  if {[dict exists $::tree $clock $name]} {
    return 0
  }
  dict set ::tree $clock $name [list $pin $kind [level_of $name]]
  return 1
}

# Every pin from the clock's sources through buffers, inverters, gates and
# other combinational cells into the lanes, down to the clock pins of
# registers, latches and SRAMs. A load that neither passes the clock on nor
# is clocked by it is still checked, as a plain load.
proc walk {clock} {
  set queue {}
  foreach source [$clock sources] {
    add_pin $clock $source port
    lappend queue $source
  }
  while {[llength $queue]} {
    set driver [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    dict lappend ::drivers $clock $driver
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_hierarchical]} {
        set lane [get_full_name [$pin instance]]
        if {$lane in $::lanes} {
          dict lappend ::entries "$clock $lane" $driver
        }
        continue
      }
      if {[$pin is_top_level_port] || ![$pin is_load]} {
        continue
      }
      set instance [$pin instance]
      set cell [cell_arcs [$instance liberty_cell]]
      set port [get_property $pin lib_pin_name]
      set outputs {}
      if {[dict exists $::through($cell) $port]} {
        set outputs [lsort -unique [dict get $::through($cell) $port]]
      }
      if {[llength $outputs]} {
        set kind $::cell_kind($cell)
        if {$kind eq "logic" && [dict exists $::clocked($cell) $port]} {
          set kind gate
        }
        dict set ::tree_cells $clock [get_full_name $instance] [list $kind [get_property $instance ref_name]]
      } elseif {$::cell_kind($cell) eq "memory" && [dict exists $::clocked($cell) $port]} {
        set kind memory
      } elseif {[dict exists $::clocked($cell) $port]} {
        set kind [dict get $::clocked($cell) $port]
        if {$kind eq "check"} {
          set kind register
        }
      } else {
        set kind load
      }
      if {![add_pin $clock $pin $kind]} {
        continue
      }
      foreach output $outputs {
        set next [$instance find_pin $output]
        if {[add_pin $clock $next $kind]} {
          lappend queue $next
        }
      }
    }
    $pins finish
  }
}

set clocks {}
set tree {}
set drivers {}
set entries {}
set tree_cells {}
foreach clock [all_clocks] {
  if {[llength [$clock sources]]} {
    lappend clocks [get_name $clock]
    walk $clock
  }
}

# ============================================================================
# Slew at every tree pin
# ============================================================================

set faults {}
set violations {}
set counts {}
set unclocked {}
set checked 0
set worst {}

foreach name [dict keys $limits] {
  if {$name ni $clocks} {
    lappend faults "limit on clock $name, which has no source"
  }
}
if {![llength $clocks]} {
  lappend faults "no clock with a source"
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {$clock_name ni $clocks} {
    continue
  }
  if {![dict exists $limits $clock_name]} {
    lappend faults "no clock path transition limit on $clock_name"
  }
  set sinks 0
  dict for {name entry} [dict get $tree $clock] {
    lassign $entry pin kind level
    dict incr counts "$clock_name $level"
    incr checked
    if {$kind in {register latch memory}} {
      incr sinks
    }
    if {![llength [$pin vertices]]} {
      lappend faults "no slew at $name"
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
      lappend faults "no slew at $name"
      continue
    }
    # A branch behind a gate that the mode holds off carries no clock. It
    # is held to the limit of the tree's own clock all the same.
    set reaching [get_property $pin clocks]
    if {![llength $reaching]} {
      dict incr unclocked "$clock_name $level"
    }
    set limit {}
    foreach other [linsert $reaching 0 $clock] {
      set other_name [get_name $other]
      if {[dict exists $limits $other_name] && ($limit eq {} || [dict get $limits $other_name] < $limit)} {
        set limit [dict get $limits $other_name]
      }
    }
    if {$limit eq {}} {
      continue
    }
    set slack [expr {$limit - $slew}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $slew $limit $name]
    }
    if {$slack < 0.0} {
      lappend violations [list $slew $limit $name]
    }
  }
  if {$sinks == 0} {
    lappend faults "no clock pin found on the tree of $clock_name"
  }

  # Every net of the tree has parasitics
  foreach driver [dict get $drivers $clock] {
    set name [get_full_name $driver]
    if {[dict exists $unannotated [string map {\\ {}} $name]]} {
      lappend faults "net of $name without parasitics"
    }
  }
}
if {$checked == 0} {
  lappend faults "no clock tree pin found"
}

# ============================================================================
# Arrivals and cells of the dsp_clk tree
# ============================================================================

# Arrivals are late ones of the rising edge at each pin, in ns. A sink
# that the mode gates off has none and is left out.
proc arrival {pin} {
  if {![llength [get_property $pin clocks]]} {
    return {}
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend ::faults "no arrival at [get_full_name $pin]"
    return {}
  }
  return $value
}

set figures [open $out/figures.txt w]
puts $figures [format "%-20s %s" mode $mode]
puts $figures [format "%-20s %s" corner $corner]

set clock [get_clocks -quiet dsp_clk]
if {![llength $clock] || [get_name $clock] ni $clocks} {
  lappend faults "no dsp_clk tree"
} else {
  set latest {}
  set earliest {}
  set top_arrivals {}
  dict for {name entry} [dict get $tree $clock] {
    lassign $entry pin kind level
    if {$kind ni {register latch memory}} {
      continue
    }
    set value [arrival $pin]
    if {$value eq {}} {
      continue
    }
    if {![llength $latest] || $value > [lindex $latest 0]} {
      set latest [list $value $name]
    }
    if {![llength $earliest] || $value < [lindex $earliest 0]} {
      set earliest [list $value $name]
    }
    if {$kind eq "register" && $level eq "top"} {
      lappend top_arrivals $value
    }
  }
  if {[llength $latest]} {
    puts $figures [format "%-20s %7.3f  %s" latest_ns {*}$latest]
    puts $figures [format "%-20s %7.3f  %s" earliest_ns {*}$earliest]
  }
  if {[llength $top_arrivals]} {
    set sorted [lsort -real $top_arrivals]
    set total 0.0
    foreach value $sorted {
      set total [expr {$total + $value}]
    }
    puts $figures [format "%-20s %7d" top_registers [llength $sorted]]
    puts $figures [format "%-20s %7.3f" top_spread_ns [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    puts $figures [format "%-20s %7.3f" top_mean_ns [expr {$total / [llength $sorted]}]]
  } else {
    lappend faults "no top register on the dsp_clk tree"
  }

  # The lane's clock pin is hierarchical and has no timing node, so its
  # arrival is read at the first cells inside the lane, the latest of them.
  foreach lane $lanes {
    set entry {}
    if {[dict exists $entries "$clock $lane"]} {
      foreach driver [dict get $entries "$clock $lane"] {
        set pins [$driver connected_pin_iterator]
        while {[$pins has_next]} {
          set pin [$pins next]
          set name [get_full_name $pin]
          if {[$pin is_hierarchical] || ![$pin is_load] || [level_of $name] ne $lane} {
            continue
          }
          set value [arrival $pin]
          if {$value ne {} && (![llength $entry] || $value > [lindex $entry 0])} {
            set entry [list $value $name]
          }
        }
        $pins finish
      }
    }
    if {[llength $entry]} {
      puts $figures [format "%-20s %7.3f  %s" lane_input_ns {*}$entry]
    } else {
      lappend faults "no dsp_clk into $lane"
    }
  }
}

# Tree cells of the top and of the first lane, both clocks together
set lane [lindex $lanes 0]
set cell_counts {}
dict for {clock_name by_instance} $tree_cells {
  dict for {instance entry} $by_instance {
    set level [level_of $instance]
    if {$level ne "top" && $level ne $lane} {
      continue
    }
    lassign $entry kind reference
    if {$level ne "top"} {
      set level lane
    }
    if {$kind eq "gate"} {
      dict incr cell_counts "$level gate clock_gates"
    } else {
      dict incr cell_counts "$level $kind $reference"
    }
  }
}
foreach key [lsort [dict keys $cell_counts]] {
  lassign $key level kind reference
  puts $figures [format "%-20s %-5s %-9s %-16s %5d" cells $level $kind $reference [dict get $cell_counts $key]]
}
close $figures

# ============================================================================
# Report
# ============================================================================

# The slew file is written last, so that it exists only after a whole run.
set report [open $out/slew.txt.new w]
puts $report [format "%-10s %s" mode $mode]
puts $report [format "%-10s %s" corner $corner]
dict for {name value} $limits {
  puts $report [format "%-10s %-10s %.3f" limit $name $value]
}
foreach key [lsort [dict keys $counts]] {
  puts $report [format "%-10s %-10s %-8s %6d" pins {*}$key [dict get $counts $key]]
}
foreach key [lsort [dict keys $unclocked]] {
  puts $report [format "%-10s %-10s %-8s %6d" unclocked {*}$key [dict get $unclocked $key]]
}
puts $report [format "%-10s %d" checked $checked]
if {[llength $worst]} {
  puts $report [format "%-10s %.4f %.4f %s" worst {*}[lrange $worst 1 end]]
}
foreach violation [lsort -real -decreasing -index 0 $violations] {
  puts $report [format "%-10s %.4f %.4f %s" violation {*}$violation]
}
foreach fault $faults {
  puts $report [format "%-10s %s" fault $fault]
}

if {[llength $faults] || [llength $violations] || ![llength $worst]} {
  set verdict FAIL
  set reasons {}
  if {[llength $violations]} {
    lappend reasons "[llength $violations] pins over the clock path transition limit"
  }
  if {[llength $faults] == 1} {
    lappend reasons [lindex $faults 0]
  } elseif {[llength $faults] > 1} {
    lappend reasons "[lindex $faults 0] and [expr {[llength $faults] - 1}] more faults"
  }
  if {![llength $reasons]} {
    lappend reasons "no slew held to a limit"
  }
} else {
  set verdict PASS
  set reasons [list "$checked pins within the clock path transition limit"]
}
puts $report [format "%-10s %s" result $verdict]
close $report
file rename -force $out/slew.txt.new $out/slew.txt

set line "CLOCK SLEW $verdict $mode $corner: [join $reasons {; }]"
if {[llength $worst]} {
  append line [format ", worst %.4f ns at %s (limit %.3f ns)" [lindex $worst 1] [lindex $worst 3] [lindex $worst 2]]
}
puts $line
