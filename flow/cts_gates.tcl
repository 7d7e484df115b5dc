# Before the clock tree: each clock gate moves to the centroid of the
# registers and macro pins that it clocks, so its subtree starts beside them

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Kind of a master, from its Liberty cell
proc clock_cell_kind {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    return other
  }
  foreach kind {is_clock_gate is_buffer is_inverter} {
    if {[get_property $cell $kind]} {
      return $kind
    }
  }
  return other
}

# Clock pins behind a gate, through buffers and inverters. A gate behind
# another gate counts as a sink.
proc gate_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_cell_kind [$inst getMaster]] in {is_buffer is_inverter}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set moves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[clock_cell_kind $master] ne "is_clock_gate"} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL"} {
    puts "clock gate [$inst getName] drives nothing and stays"
    continue
  }
  set sinks [gate_sinks $output]
  if {[llength $sinks] == 0} {
    puts "clock gate [$inst getName] clocks nothing and stays"
    continue
  }

  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $sinks] - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / [llength $sinks] - [$master getHeight] / 2.0)}]
  dict set moves $inst [list [llength $sinks] [$inst getLocation]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

detailed_placement

puts [format "%-48s %7s %10s %10s" "clock gate" sinks "moved um" "at um"]
dict for {inst entry} $moves {
  lassign $entry count from
  lassign $from from_x from_y
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $from_x) + abs($y - $from_y)) / $dbu}]
  puts [format "%-48s %7d %10.1f %10s" [$inst getName] $count $distance \
    [format "%.1f,%.1f" [expr {$x / $dbu}] [expr {$y / $dbu}]]]
}
