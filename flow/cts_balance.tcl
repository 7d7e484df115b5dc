# Clock branches to one insertion delay
#
# After the tree is built, the leaf cells of fenced registers join their fence,
# late gates of clk_core move up the trunk, and early leaf nets get buffers,
# until the registers end within a window below the target. The design plan's
# clock tree of the 512-word derivative derives the target and the steps.

# The flow sources hooks inside a procedure, and the procedures below share these
global block dbu balance_fanout balance_reach balance_window balance_wire_delay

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

proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {[info exists cell_kinds($name)]} {
    return $cell_kinds($name)
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  set kind other
  if {[$master isBlock]} {
    set kind macro
  } elseif {$cell ne ""} {
    foreach property {is_clock_gate is_buffer is_inverter is_sequential} kind_name {gate buffer inverter register} {
      if {[get_property $cell $property]} {
        set kind $kind_name
        break
      }
    }
  }
  set cell_kinds($name) $kind
  return $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Tree walk from the clock's port. Each sink gets its branch: the nearest
# gate above it, or its leaf net for an ungated register, or the macro pin.
# The trunk nets, driven by a buffer or inverter ahead of every gate, are kept
# with their polarity for the late branches.
proc clock_branches {clock_name {by_leaf 0}} {
  global block
  set port [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
  set branches [dict create]
  set tree_cells {}
  set trunk {}
  set parents [dict create]
  set front [list [list [[$block findBTerm $port] getNet] "" 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net gate inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        set pin [[$iterm getMTerm] getName]
        if {$kind in {buffer inverter} || ($kind eq "gate" && $pin eq "CLK")} {
          lappend tree_cells $inst
          set out [output_net $inst]
          if {$out eq "NULL"} {
            continue
          }
          set out_inverted [expr {$kind eq "inverter" ? !$inverted : $inverted}]
          if {$kind eq "gate"} {
            dict set parents $iterm $gate
            lappend next [list $out $iterm 0]
          } else {
            lappend next [list $out $gate $out_inverted]
            if {$gate eq "" && !$out_inverted} {
              lappend trunk $out
            }
          }
        } elseif {$kind eq "register" && $pin eq "CLK"} {
          if {$gate ne "" && !$by_leaf} {
            dict lappend branches [list gate $gate] $iterm
          } else {
            dict lappend branches [list leaf $net] $iterm
          }
        } elseif {$kind eq "macro"} {
          dict lappend branches [list macro $iterm] $iterm
        }
      }
    }
    set front $next
  }
  return [list $branches $tree_cells $trunk $parents]
}

proc arrival {iterm} {
  set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [pin_name $iterm]"
  }
  return $value
}

# Earliest and latest arrival of a branch; subtree_span adds a nested gate's
# registers to the gates above it
proc branch_latest {key sinks} {
  return [tcl::mathfunc::max {*}[lmap iterm $sinks {arrival $iterm}]]
}

proc branch_earliest {key sinks} {
  return [tcl::mathfunc::min {*}[lmap iterm $sinks {arrival $iterm}]]
}

# Pins that a branch's buffers drive: the gate's clock pin, the leaf cell's
# input where its net clocks only the branch's registers, else the registers,
# or the macro pin
proc root_pins {key sinks} {
  switch [lindex $key 0] {
    gate {return [list [lindex $key 1]]}
    macro {return $sinks}
  }
  set net [lindex $key 1]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && $loads == [llength $sinks] && [cell_kind [$driver getMaster]] in {buffer inverter}} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        return [list $iterm]
      }
    }
  }
  return $sinks
}

proc report_spread {label clock_name} {
  lassign [clock_branches $clock_name] branches
  set values {}
  dict for {key sinks} $branches {
    if {[lindex $key 0] eq "macro"} {
      continue
    }
    foreach iterm $sinks {
      lappend values [arrival $iterm]
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock balance %s: %s registers %d, insertion %.3f to %.3f ns, skew %.3f ns" \
    $label $clock_name [llength $values] $low $high [expr {$high - $low}]]
}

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

# Latest arrival below each branch, nested gates included
proc subtree_span {branches parents} {
  set span [dict create]
  dict for {key sinks} $branches {
    dict set span $key [list [branch_earliest $key $sinks] [branch_latest $key $sinks]]
  }
  dict for {gate parent} $parents {
    if {![dict exists $span [list gate $gate]]} {
      continue
    }
    lassign [dict get $span [list gate $gate]] low high
    while {$parent ne ""} {
      set key [list gate $parent]
      if {[dict exists $span $key]} {
        lassign [dict get $span $key] parent_low parent_high
        dict set span $key [list [expr {min($low, $parent_low)}] [expr {max($high, $parent_high)}]]
      } else {
        dict set span $key [list $low $high]
      }
      set parent [dict get $parents $parent]
    }
  }
  return $span
}

# Target: a high quantile of the registers' branch latest arrivals, fixed
# for all rounds
lassign [clock_branches $balance_clock] branches tree_cells trunk parents
set span [subtree_span $branches $parents]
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

# A buffer comes out again: its loads go back to its input net
proc undo_buffer {buffer} {
  set input NULL
  set output NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Rounds: a branch that ends before the window gets one buffer ahead of its
# root pin in each round, and every branch is timed again after each round.
# A buffer that takes its branch past T + tolerance comes out again, and the
# branch is left as it is. Gated branches are taken by their leaf nets, whose
# buffers switch only while the gate is open, and the SRAM pins keep the
# builder's early arrival.
set added 0
set removed 0
set finished {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  lassign [clock_branches $balance_clock 1] branches tree_cells trunk parents
  set inserted {}
  dict for {key sinks} $branches {
    if {[lindex $key 0] eq "macro" || $key in $finished} {
      continue
    }
    set high [branch_latest $key $sinks]
    if {$high >= $target - $balance_window} {
      continue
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
    break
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
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock balance round %d: %d buffers kept, %d taken out again" $round $kept \
    [expr {[llength $inserted] - $kept}]]
  report_spread "round $round" $balance_clock
  if {$round == $balance_rounds} {
    puts "clock balance: stopped at the round limit"
  }
}
puts "clock balance: $moved gates moved along the trunk, $added buffers kept, $removed taken out again"
