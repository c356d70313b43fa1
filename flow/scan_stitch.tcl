# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

# Sourced after the first global placement, with scan_chains, scan_ports
# and scan_last_exclude from the level's settings.

set block [ord::get_db_block]
set band  [expr {40.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Flops in a serpentine over bands 40 um high, west to east in even bands
# and back in odd ones. The smaller clock domains come first, so that a
# chain changes its clock as seldom as possible.
set ranked {}
set domain_size {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set scd [$inst findITerm SCD]
  if {[$scd getNet] ne "NULL"} continue
  set box  [$inst getBBox]
  set row  [expr {int([$box yMin] / $band)}]
  set x    [$box xMin]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  dict incr domain_size $clock
  lappend ranked [list $clock $row $x [$inst getName] $inst]
}
set ranked [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $ranked]]]
set flops {}
foreach clock [lsort -command {apply {{a b} {
  expr {[dict get $::domain_size $a] - [dict get $::domain_size $b]}
}}} [dict keys $domain_size]] {
  set members {}
  foreach entry $ranked {
    if {[lindex $entry 0] eq $clock} {
      lappend members [lindex $entry 4]
    }
  }

  # The last flop of a domain feeds the lockup latch into the next one, so
  # it may not be a synchronizer's first stage either.
  set tail [lindex $members end]
  foreach pattern $scan_last_exclude {
    if {[llength $members] > 1 && [string match $pattern [$tail getName]]} {
      set members [lreplace $members end-1 end $tail [lindex $members end-1]]
      break
    }
  }
  lappend flops {*}$members
  puts "Scan domain $clock: [dict get $domain_size $clock] flops"
}

set count [llength $flops]
if {$count < $scan_chains} {
  error "scan_stitch: $count scan flops for $scan_chains chains"
}

set renamed  {}
set old_nets {}

# Buffer between a chain's last flop and its scan output, and the lockup
# latch with the tie that holds its reset off
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master    [[ord::get_db] findMaster sg13g2_tiehi]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $flops $first $last]

  # A chain may not end on a synchronizer's first stage, whose output then
  # leaves the clock domain at a port.
  set tail [lindex $members end]
  foreach pattern $scan_last_exclude {
    if {[string match $pattern [$tail getName]]} {
      set members [lreplace $members end-1 end $tail [lindex $members end-1]]
      break
    }
  }

  set in_port  [$block findBTerm [lindex $scan_ports 0]\[$chain\]]
  set out_port [$block findBTerm [lindex $scan_ports 1]\[$chain\]]
  set previous [$in_port getNet]

  set previous_clock ""
  foreach flop $members {
    set clock_net [[$flop findITerm CLK] getNet]
    set clock [clock_root $clock_net]

    # Where the chain changes its clock, a lockup latch holds the last bit
    # of the old domain for half a cycle, so that shift has no hold race
    # between the two trees.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      set tie_net   [odb::dbNet_create $block "scan_lockup_high_$chain"]
      set latch_net [odb::dbNet_create $block "scan_lockup_q_$chain"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock_net
      [$latch findITerm Q] connect $latch_net
      set box [$flop getBBox]
      foreach cell [list $latch $tie] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
      }
      set previous $latch_net
      puts "Scan chain $chain: lockup latch from $previous_clock to $clock"
    }
    set previous_clock     $clock
    set previous_clock_net $clock_net

    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set q_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $q connect $q_net
    }
    set previous [$q getNet]
  }

  # The scan output leaves its old net, which a tie drives, for a net of
  # its own behind a buffer from the chain's last flop.
  set old_net [$out_port getNet]
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $out_port disconnect
  $out_port connect $out_net
  dict set old_nets [$old_net getName] $old_net
  lappend renamed $out_net [$out_port getName]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set box [[lindex $members end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts "Scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# Ties and buffers left without a load
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} continue
  if {[string match spare_* [$inst getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# The port nets take the names of their ports. An old net that still
# carries a tie to other loads gets a name of its own.
set kept 0
dict for {name old_net} $old_nets {
  if {[llength [$old_net getITerms]] || [llength [$old_net getBTerms]]} {
    $old_net rename "scan_out_tie_$kept"
    incr kept
  } else {
    odb::dbNet_destroy $old_net
  }
}
foreach {out_net name} $renamed {
  $out_net rename $name
}
