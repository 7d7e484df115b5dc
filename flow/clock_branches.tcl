# Clock tree queries and edits shared by the balancing after the tree and the
# trim on the routed layout

# Smallest drive that a resized clock cell may take
set ::clock_min_drive 2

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

# The same kind of cell at another drive, or NULL
proc drive_step {master factor} {
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [$master getName] -> kind drive]} {
    return NULL
  }
  set drive [expr {int($drive * $factor)}]
  if {$drive < $::clock_min_drive || $drive > 16} {
    return NULL
  }
  return [[ord::get_db] findMaster ${kind}_$drive]
}

# Earliest and latest register of the clock
proc register_span {clock_name} {
  lassign [clock_branches $clock_name 1] branches
  set low 1e30
  set high -1e30
  dict for {key sinks} $branches {
    if {[lindex $key 0] eq "leaf"} {
      set low [expr {min($low, [branch_earliest $key $sinks])}]
      set high [expr {max($high, [branch_latest $key $sinks])}]
    }
  }
  return [list $low $high]
}
