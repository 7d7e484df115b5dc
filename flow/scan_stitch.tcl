# Scan chains, stitched by location after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set band [expr {round(60.0 * $dbu)}]

# First net of a chain: the scan input port's net, or the output of the
# buffer that the flow put on the port
proc chain_start {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm X] getNet]
    }
  }
  return $net
}

# Drive the scan output port from the chain's last net, through the port's
# buffer where there is one, and drop the tie cell that held the port low
proc chain_end {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver NULL
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $bterm disconnect
    $bterm connect $net
  }
  remove_undriven_load $old
}

proc remove_undriven_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Clock port of a flop, traced back through clock gates and buffers
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    switch -glob -- [[$driver getMaster] getName] {
      sg13g2_slgcp* - sg13g2_lgcp* {set net [[$driver findITerm CLK] getNet]}
      sg13g2_buf* - sg13g2_inv* {set net [[$driver findITerm A] getNet]}
      default {break}
    }
  }
  error "no clock port found for [$inst getName]"
}

# What drives a net, looking through buffers: port, tie, logic or a flop
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return logic
    }
    switch -glob -- [[$driver getMaster] getName] {
      sg13g2_buf* {set net [[$driver findITerm A] getNet]}
      sg13g2_tie* {return tie}
      sg13g2_sdf* {return $driver}
      default {return logic}
    }
  }
  return logic
}

# A flop that samples another domain, a port or a constant is the first
# stage of a synchronizer, or may be. Its output must not end a chain,
# because the chain end would then load the settling node.
proc first_stage {inst clock} {
  if {[string match *meta* [$inst getName]]} {
    return 1
  }
  set source [source_of [[$inst findITerm D] getNet]]
  switch -- $source {
    port - tie {return 1}
    logic {return 0}
    default {return [expr {[flop_clock $source] ne $clock}]}
  }
}

# A flop without a reset in the RTL has its reset pin tied off, so it holds
# an unknown value after reset. It must not end a chain, or the scan output
# would be unknown in functional mode.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  expr {$net ne "NULL" && [source_of $net] ne "tie"}
}

# Serpentine order: bands of rows, alternately west to east and back
proc snake {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

set domains {clk_core {} clk_fab {}}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend domains [flop_clock $inst] $inst
  }
}
if {[dict size $domains] != 2} {
  error "scan flops on clocks [dict keys $domains]"
}

set chains {}
set core_flops [snake [dict get $domains clk_core] $band]
set length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [list clk_core [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
lappend chains [list clk_fab [snake [dict get $domains clk_fab] $band]]

# A band of data flops without reset can fill a whole core chain, which then
# has no flop that may end it. Such a chain takes the nearest flop that may
# end a chain from its neighbour.
proc may_end {inst clock} {
  expr {[has_reset $inst] && ![first_stage $inst $clock]}
}

for {set chain 0} {$chain < $core_chains} {incr chain} {
  set flops [lindex $chains $chain 1]
  set endable 0
  foreach inst $flops {
    if {[may_end $inst clk_core]} {
      set endable 1
      break
    }
  }
  if {$endable} {
    continue
  }

  set neighbour [expr {$chain > 0 ? $chain - 1 : 1}]
  set donor [lindex $chains $neighbour 1]
  lassign [[lindex $flops end] getLocation] tail_x tail_y
  set best -1
  set best_distance 0
  for {set position 0} {$position < [llength $donor]} {incr position} {
    set inst [lindex $donor $position]
    if {![may_end $inst clk_core]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "chain $chain and chain $neighbour have no flop that may end a chain"
  }
  lset chains $chain 1 [concat $flops [list [lindex $donor $best]]]
  lset chains $neighbour 1 [lreplace $donor $best $best]
  puts "Scan chain $chain ends on a flop of chain $neighbour, [format %.1f [expr {double($best_distance) / $dbu}]] um from its last flop"
}

set index 0
foreach entry $chains {
  lassign $entry clock flops

  # Move the last flop that has a reset and is no first stage to the end
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
    set flop [lindex $flops $last]
    if {[may_end $flop $clock]} {
      break
    }
  }
  if {$last < 0} {
    error "chain $index has no flop that may end it"
  }
  set tail [lindex $flops $last]
  set flops [concat [lreplace $flops $last $last] [list $tail]]

  set previous [chain_start "scan_in\[$index\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  chain_end "scan_out\[$index\]" $previous
  puts "Scan chain $index on $clock: [llength $flops] flops"
  incr index
}
