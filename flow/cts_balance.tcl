# Clock branches to one insertion delay
#
# After the tree is built, the leaf cells of fenced registers join their fence,
# late gates of clk_core move up the trunk, and early leaf nets get buffers,
# until the registers end within a window below the target. The design plan's
# clock tree of the 512-word derivative derives the target and the steps.

# The flow sources hooks inside a procedure, and the procedures below share these
global block dbu balance_fanout balance_reach balance_window balance_wire_delay duties

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set balance_clock $::env(CTS_BALANCE_CLOCK)
set balance_cell $::env(CTS_BALANCE_CELL)
set balance_leaf_cell $::env(CTS_BALANCE_LEAF_CELL)
set balance_tolerance $::env(CTS_BALANCE_TOLERANCE)
set balance_quantile $::env(CTS_BALANCE_QUANTILE)
set balance_rounds $::env(CTS_BALANCE_ROUNDS)
set balance_fanout $::env(CTS_CLUSTER_SIZE)
set balance_reach $::env(CTS_BALANCE_REACH)
set balance_window $::env(CTS_BALANCE_WINDOW)
set balance_fine_band $::env(CTS_BALANCE_FINE_BAND)
set balance_fine_passes $::env(CTS_BALANCE_FINE_PASSES)

source [file join [file dirname [info script]] clock_branches.tcl]

# Estimates that foretell the extraction, where the level asks for them.
# This estimate stays ahead of the fence join although the join reads no
# timing: without it the estimate after the join gives other arrivals (1 to
# 3 ps at the ends of the spread) and the balancing another layout.
set estimate_rules [expr {[info exists ::env(CTS_ESTIMATE_HOOK)] && $::env(CTS_ESTIMATE_HOOK) ne ""}]
if {$estimate_rules} {
  source $::env(CTS_ESTIMATE_HOOK)
}
estimate_parasitics -placement

# Leaf cells of fenced registers join the fence
lassign [clock_branches $balance_clock] branches tree_cells
set joined 0
foreach inst $tree_cells {
  if {[cell_kind [$inst getMaster]] eq "gate" || [$inst getRegion] ne "NULL"} {
    continue
  }
  set out [output_net $inst]
  if {$out eq "NULL"} {
    continue
  }
  set regions {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      set region [[$iterm getInst] getRegion]
      lappend regions [expr {$region eq "NULL" ? "" : [$region getName]}]
    }
  }
  set regions [lsort -unique $regions]
  if {[llength $regions] == 1 && [lindex $regions 0] ne ""} {
    [$block findRegion [lindex $regions 0]] addInst $inst
    incr joined
  }
}
puts "clock balance: $joined leaf cells joined the fence of their registers"
detailed_placement
estimate_parasitics -placement
report_spread start $balance_clock

# Target: a high quantile of the registers' branch latest arrivals, fixed
# for all rounds
lassign [clock_branches $balance_clock] branches
set weights {}
dict for {key sinks} $branches {
  if {[lindex $key 0] ne "macro"} {
    foreach iterm $sinks {
      lappend weights [branch_latest $key $sinks]
    }
  }
}
set weights [lsort -real $weights]
set target [lindex $weights [expr {int($balance_quantile * ([llength $weights] - 1))}]]
set center [expr {$target - $balance_window / 2.0}]
set balance_wire_delay $::env(CTS_BALANCE_WIRE_DELAY)
puts [format "clock balance: window %.3f to %.3f ns" [expr {$target - $balance_window}] $target]

# A gate's clock pin moves to the ungated trunk net of the same polarity
# whose driver's arrival is nearest the wanted one, allowing for the new
# wire, among those within reach that drive fewer than the cluster size
proc move_branch {clock_pin shift trunk} {
  global dbu balance_fanout balance_reach balance_window balance_wire_delay
  set wanted [expr {[arrival $clock_pin] + $shift}]
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  set best_cost 1e30
  foreach net $trunk {
    if {$net eq [$clock_pin getNet]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads >= $balance_fanout} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    set reached [expr {[get_property [get_pins [pin_name $driver]] arrival_max_rise] + $distance * $balance_wire_delay}]
    set gap [expr {$reached - $wanted}]
    if {$distance > $balance_reach || abs($gap) > $balance_window / 2.0} {
      continue
    }
    if {abs($gap) < $best_cost} {
      set best $net
      set best_cost [expr {abs($gap)}]
    }
  }
  if {$best eq ""} {
    return 0
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "clock balance: %s moves by %+.3f ns to %s" [pin_name $clock_pin] $shift [$best getName]]
  return 1
}

# Passes over the late gates, each timed again. Early gates are left to
# the buffer rounds.
set moved 0
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [clock_branches $balance_clock] branches tree_cells trunk parents
  set span [subtree_span $branches $parents]
  set count 0
  set unmoved {}
  dict for {key sinks} $branches {
    lassign [dict get $span $key] low high
    if {[lindex $key 0] ne "gate" || $high <= $target + $balance_tolerance} {
      continue
    }
    if {[move_branch [lindex $key 1] [expr {$center - $high}] $trunk]} {
      incr count
    } else {
      lappend unmoved [format "%s %.3f" [pin_name [lindex $key 1]] $high]
    }
  }
  incr moved $count
  if {$count == 0} {
    break
  }
  estimate_parasitics -placement
  report_spread "pass $pass" $balance_clock
}
puts "clock balance: $moved gates moved along the trunk; left outside: [join $unmoved {, }]"

# Duty of each gated clock at the workload, from the level's gate duty
# limits, found by the gate's name (u_gate_X or u_X_gate drives clk_X in the
# same scope). A gate that is not listed counts as always open.
set duties {}
set duty_file [open $::env(CTS_BALANCE_DUTIES)]
foreach line [split [read $duty_file] "\n"] {
  if {[regexp {^\s*([^#\s]\S*)\s+([0-9.]+)\s*$} $line -> pattern duty]} {
    lappend duties [list $pattern $duty]
  }
}
close $duty_file

proc gate_duty {clock_pin} {
  global duties
  set name [string map {\\ {}} [[$clock_pin getInst] getName]]
  if {![regexp {^(.*\.)?u_gate_(\w+)\.u_cell$} $name -> scope group]
      && ![regexp {^(.*\.)?u_(\w+)_gate\.u_cell$} $name -> scope group]} {
    return 1.0
  }
  foreach entry $duties {
    if {[string match [lindex $entry 0] "${scope}clk_$group"]} {
      return [lindex $entry 1]
    }
  }
  return 1.0
}

# Rounds: a branch that ends before the window gets one buffer ahead of its
# root pin in each round, and every branch is timed again after each round.
# A buffer that takes its branch past T + tolerance comes out again, and the
# branch is left as it is. A gated branch that ends before the window as a
# whole takes its buffer at the gate's clock pin where that switches less
# than buffers on each of its early leaf nets would (their count times the
# gate's duty over one). Once no such gate is left, the leaf nets are taken,
# whose buffers switch only while their gate is open. The SRAM pins keep the
# builder's early arrival.
set added 0
set removed 0
set finished {}
set by_leaf 0
set at_gates 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  lassign [clock_branches $balance_clock $by_leaf] branches tree_cells trunk parents
  set inserted {}
  dict for {key sinks} $branches {
    if {[lindex $key 0] eq "macro" || $key in $finished} {
      continue
    }
    set high [branch_latest $key $sinks]
    if {$high >= $target - $balance_window} {
      continue
    }
    if {!$by_leaf} {
      if {[lindex $key 0] ne "gate"} {
        continue
      }
      set leaves [llength [lsort -unique [lmap iterm $sinks {$iterm getNet}]]]
      if {$leaves * [gate_duty [lindex $key 1]] <= 1.0} {
        continue
      }
    }
    set pins [root_pins $key $sinks]
    set cell [expr {[llength $pins] > 1 ? $balance_leaf_cell : $balance_cell}]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins {get_pins [pin_name $iterm]}] \
                  -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                  -buffer_name clkbal -net_name clkbal]
    lappend inserted [list $key $sinks [$block findInst [get_full_name $buffer]]]
  }
  if {[llength $inserted] == 0} {
    if {$by_leaf} {
      break
    }
    set by_leaf 1
    continue
  }
  estimate_parasitics -placement
  set kept 0
  foreach item $inserted {
    lassign $item key sinks buffer
    if {[branch_latest $key $sinks] > $target + $balance_tolerance} {
      undo_buffer $buffer
      lappend finished $key
      incr removed
    } else {
      set_dont_touch [get_cells [string map {\\ {}} [$buffer getName]]]
      incr kept
    }
  }
  incr added $kept
  if {!$by_leaf} {
    incr at_gates $kept
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock balance round %d: %d buffers kept, %d taken out again" $round $kept \
    [expr {[llength $inserted] - $kept}]]
  report_spread "round $round" $balance_clock
  if {$round == $balance_rounds} {
    puts "clock balance: stopped at the round limit"
  }
}
puts "clock balance: $moved gates moved along the trunk, $added buffers kept ($at_gates at gates), $removed taken out again"

# Fine steps: the leaf cells nearest each end of the spread take the next
# drive, up at the late end and down at the early end, one at a time, and a
# change stays only where its leaf moves inward and the spread does not widen.
# Cells in a fence keep their size, and drive 2 serves four registers at most.
set ::clock_min_drive 2
lassign [register_span $balance_clock] low high
set tried {}
set resized 0
for {set pass 1} {$pass <= $balance_fine_passes} {incr pass} {
  lassign [clock_branches $balance_clock 1] branches
  set candidates {}
  dict for {key sinks} $branches {
    set driver [expr {[lindex $key 0] eq "leaf" ? [[lindex $key 1] getFirstOutput] : "NULL"}]
    if {$driver eq "NULL" || [[$driver getInst] getName] in $tried || [[$driver getInst] getRegion] ne "NULL"} {
      continue
    }
    set latest [branch_latest $key $sinks]
    set earliest [branch_earliest $key $sinks]
    if {$latest > $high - $balance_fine_band} {
      lappend candidates [list [expr {$high - $latest}] late [$driver getInst] $key $sinks]
    } elseif {$earliest < $low + $balance_fine_band} {
      lappend candidates [list [expr {$earliest - $low}] early [$driver getInst] $key $sinks]
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  set kept 0
  foreach candidate $candidates {
    lassign $candidate gap end inst key sinks
    lappend tried [$inst getName]
    set master [drive_step [$inst getMaster] [expr {$end eq "late" ? 2 : 0.5}]]
    if {$master eq "NULL" || ([string match *_2 [$master getName]] && [llength $sinks] > 4)} {
      continue
    }
    set before [expr {$end eq "late" ? [branch_latest $key $sinks] : [branch_earliest $key $sinks]}]
    set old [$inst getMaster]
    $inst swapMaster $master
    set after [expr {$end eq "late" ? [branch_latest $key $sinks] : [branch_earliest $key $sinks]}]
    lassign [register_span $balance_clock] new_low new_high
    set inward [expr {$end eq "late" ? $before - $after : $after - $before}]
    if {$inward > 0.002 && $new_high - $new_low <= $high - $low + 0.0002} {
      set low $new_low
      set high $new_high
      incr kept
    } else {
      $inst swapMaster $old
    }
  }
  incr resized $kept
  if {[llength $candidates] == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
report_spread "fine steps" $balance_clock
puts "clock balance: $resized leaf cells resized in $balance_fine_passes passes at most"

# The repairs that follow keep the flow's own estimates: setting the wire
# values again drops the extraction rules
if {$estimate_rules} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
