# LEF abstract of the routed block with its L or rectangular outline

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Notch: the hard placement blockage at the die's northeast corner, which
# the floorplan lays exactly over it. A rectangle has none.
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq "" && [info exists ::env(NOTCH_X)]} {
  error "no hard placement blockage at the die's northeast corner"
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc rect {x0 y0 x1 y1} {
  return "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# The L as two rectangles: the west arm at full height and the south part
# below the notch
if {$notch ne ""} {
  set notch_x [$notch xMin]
  set notch_y [$notch yMin]
  set outline [list \
    [rect [$die xMin] [$die yMin] $notch_x [$die yMax]] \
    [rect $notch_x [$die yMin] [$die xMax] $notch_y]]
  puts "notch: [um $notch_x] [um $notch_y] to [um [$die xMax]] [um [$die yMax]]"
} else {
  set outline [list [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  puts "rectangle: [um [$die xMax]] by [um [$die yMax]]"
}

# Layers of the block: routing layers up to the highest one with a pin
set top_level 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend layers [$layer getName]
  }
}
puts "obstructed layers: $layers"

# Pins and antenna data from the layout program's abstract, whose own
# obstructions cover the whole die and the notch, so they are replaced
set raw $::env(VIEWS_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
set in [open $raw]
set lines [split [read $in] "\n"]
close $in
set obs [lsearch -exact $lines "  OBS"]
if {$obs < 0} {
  error "no OBS section in $raw"
}

set out [open $::env(VIEWS_LEF) w]
puts $out [join [lrange $lines 0 [expr {$obs - 1}]] "\n"]
puts $out "  OBS"
foreach layer [concat OVERLAP $layers] {
  puts $out "    LAYER $layer ;"
  puts $out [join $outline "\n"]
}
puts $out "  END"
puts $out "END [$block getName]"
puts $out "END LIBRARY"
close $out
file delete $raw
