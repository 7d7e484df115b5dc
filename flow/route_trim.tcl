# Clock skew trim on the routed layout
#
# The trunk's routes come out up to 0.08 ns apart from their estimates,
# differently for each gate, so the spread is trimmed once the layout is
# routed. The routes are extracted and read at the sign-off's wire corners,
# and the leaf cells nearest the two ends of the spread are tried one by one:
# a late leaf cell, or the balancing buffer ahead of it, gets the next drive
# up or loses the buffer, and an early leaf cell gets the next drive down. A
# change stays only where it moves its leaf inward, the spread does not widen
# and hold does not get worse.
# The kept changes are then placed and their nets routed again. A leaf cell of
# drive 2 is taken only for at most four registers, for its slew, and cells
# in a fence keep their size, as the fences have no room for a larger one.

global block dbu trim_hold
source [file join [file dirname [info script]] clock_branches.tcl]
source [file join [file dirname [info script]] .. scripts scaled_spef.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set trim_clock $::env(CTS_BALANCE_CLOCK)
set trim_band $::env(ROUTE_TRIM_BAND)
set trim_leaves $::env(ROUTE_TRIM_LEAVES)
set trim_rounds $::env(ROUTE_TRIM_ROUNDS)
set trim_hold $::env(ROUTE_TRIM_HOLD_MARGIN)

proc read_routed_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/$name.spef
  write_spef $nominal
  dict for {corner factor} [wire_corner_factors $::env(WIRE_CORNER_SCALES)] {
    write_scaled_spef $nominal $::env(RESULTS_DIR)/$name.$corner.spef $factor
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.$corner.spef
  }
}

# Worst hold slack over the data pins of a leaf's registers
proc leaf_hold {sinks} {
  set worst 1e30
  foreach iterm $sinks {
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [[$iterm getInst] getName]]] \
                   -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# One change to the clock tree, timed at once on the extracted routes: a
# cell to another master, or a balancing buffer taken out. Returns what
# undoes it.
proc change {kind inst master} {
  if {$kind eq "swap"} {
    set old [$inst getMaster]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
    return [list swap $inst $old]
  }
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  set cell [[$inst getMaster] getName]
  $inst setDoNotTouch 0
  undo_buffer $inst
  return [list restore $cell $x $y $loads $input]
}

proc revert {undo} {
  global block
  if {[lindex $undo 0] eq "swap"} {
    change swap [lindex $undo 1] [lindex $undo 2]
    return
  }
  lassign $undo kind cell x y loads
  set dbu [$block getDbUnitsPerMicron]
  set_dont_touch [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads {get_pins [pin_name $iterm]}] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clkbal -net_name clkbal]
}

# Signal nets of an instance
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Nets whose wire no longer fits a kept change: a swapped cell's, or the net
# that a removed buffer's loads now hang on. They are kept by name, because a
# later kept removal can delete one of them.
proc changed_nets {undo} {
  if {[lindex $undo 0] eq "swap"} {
    return [lmap net [signal_nets [lindex $undo 1]] {$net getName}]
  }
  return [list [[lindex $undo 5] getName]]
}

# Place of every instance and pin count of every net, taken after
# global_route -start_incremental and before an edit
proc layout_snapshot {} {
  global block
  set places [dict create]
  set counts [dict create]
  foreach inst [$block getInsts] {
    dict set places $inst [$inst getLocation]
  }
  foreach net [$block getNets] {
    dict set counts $net [llength [$net getITerms]]
  }
  return [list $places $counts]
}

# After the edit: legalise, drop the wires of the named nets that still
# exist, of every net whose pins changed and of every cell that moved, and
# route them again
proc route_edits {snapshot names} {
  global block
  lassign $snapshot places counts
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  detailed_placement
  dict for {net count} $counts {
    if {[llength [$net getITerms]] != $count} {
      lappend nets $net
    }
  }
  dict for {inst place} $places {
    if {[$inst getLocation] ne $place} {
      lappend nets {*}[signal_nets $inst]
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# The change that a leaf at one end of the spread may take: a late leaf cell
# the next drive up, or, behind a balancing buffer, that buffer the next
# drive up to 4 and then none (at once in a fence, which has no room); an
# early leaf cell the next drive down, where its slew and hold allow
proc leaf_change {end key sinks} {
  global trim_hold
  set inst [[[lindex $key 1] getFirstOutput] getInst]
  if {$end eq "late"} {
    set feed [[[$inst findITerm A] getNet] getFirstOutput]
    if {$feed ne "NULL" && [string match clkbal* [[$feed getInst] getName]]} {
      set buffer [$feed getInst]
      if {[$buffer getRegion] ne "NULL" || [[$buffer getMaster] getName] eq "sg13g2_buf_4"} {
        return [list remove $buffer {}]
      }
      set inst $buffer
    }
    set master [drive_step [$inst getMaster] 2]
    if {[$inst getRegion] ne "NULL" || $master eq "NULL"} {
      return {}
    }
    return [list swap $inst $master]
  }
  set master [drive_step [$inst getMaster] 0.5]
  if {$master eq "NULL" || ([string match *_2 [$master getName]] && [llength $sinks] > 4)
      || [leaf_hold $sinks] < $trim_hold} {
    return {}
  }
  return [list swap $inst $master]
}

# What-if passes on the extracted routes: the leaves nearest each end of the
# spread are tried one by one, and a change is kept only where it moves its
# leaf inward, the spread does not widen and the worst hold slack stays where
# it was. Each leaf is tried once.
read_routed_parasitics trim_0
report_spread routed $trim_clock
lassign [register_span $trim_clock] low high
set start [expr {$high - $low}]
set hold_start [worst_slack -min]
set tried {}
set kept {}
set kept_nets {}
for {set pass 1} {$pass <= $trim_rounds} {incr pass} {
  lassign [clock_branches $trim_clock 1] branches
  set late {}
  set early {}
  dict for {key sinks} $branches {
    if {[lindex $key 0] ne "leaf" || [[lindex $key 1] getFirstOutput] eq "NULL" || [[lindex $key 1] getName] in $tried} {
      continue
    }
    set latest [branch_latest $key $sinks]
    set earliest [branch_earliest $key $sinks]
    if {$latest > $high - $trim_band} {
      lappend late [list $latest $key $sinks]
    } elseif {$earliest < $low + $trim_band} {
      lappend early [list $earliest $key $sinks]
    }
  }
  set candidates {}
  foreach item [lrange [lsort -real -decreasing -index 0 $late] 0 [expr {$trim_leaves - 1}]] {
    lappend candidates [list late {*}[lrange $item 1 2]]
  }
  foreach item [lrange [lsort -real -index 0 $early] 0 [expr {$trim_leaves - 1}]] {
    lappend candidates [list early {*}[lrange $item 1 2]]
  }
  if {[llength $candidates] == 0} {
    break
  }

  set narrowed 0
  foreach candidate $candidates {
    lassign $candidate end key sinks
    lappend tried [[lindex $key 1] getName]
    set edit [leaf_change $end $key $sinks]
    if {$edit eq ""} {
      continue
    }
    set before [expr {$end eq "late" ? [branch_latest $key $sinks] : [branch_earliest $key $sinks]}]
    set undo [change {*}$edit]
    set after [expr {$end eq "late" ? [branch_latest $key $sinks] : [branch_earliest $key $sinks]}]
    set inward [expr {$end eq "late" ? $before - $after : $after - $before}]
    lassign [register_span $trim_clock] new_low new_high
    if {$inward > 0.002 && $new_high - $new_low <= $high - $low + 0.0002 && [worst_slack -min] >= $hold_start - 0.0005} {
      set low $new_low
      set high $new_high
      lappend kept $edit
      lappend kept_nets {*}[changed_nets $undo]
      incr narrowed
    } else {
      revert $undo
    }
  }
  puts [format "route trim pass %d: %d of %d tried changes kept, spread %.3f ns" $pass $narrowed \
    [llength $candidates] [expr {$high - $low}]]
}

# The kept changes are placed and their nets routed again
global_route -start_incremental
route_edits [layout_snapshot] $kept_nets
read_routed_parasitics trim_1
report_spread trimmed $trim_clock
puts [format "route trim: %d changes kept, spread %.3f ns routed before and %.3f ns estimated after" \
  [llength $kept] $start [expr {$high - $low}]]

# Hold back to where it was before the trim, on the data paths that the trim
# made shorter, with the new cells placed and their nets routed
set hold [worst_slack -min]
if {$hold < $hold_start - 0.001} {
  global_route -start_incremental
  set snapshot [layout_snapshot]
  repair_timing -hold -hold_margin $hold_start
  route_edits $snapshot {}
  read_routed_parasitics trim_hold
  puts [format "route trim: hold %.3f ns after the trim, %.3f ns after its repair, %.3f ns before the trim" \
    $hold [worst_slack -min] $hold_start]
  report_spread "hold repaired" $trim_clock
}
