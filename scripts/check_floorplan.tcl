# Floorplan check of a placed or routed layout: outline, utilisation,
# macros, halos, pins, scan chains, layers and the tap file's read ports

read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] areas.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set rectangle [expr {![info exists ::env(NOTCH_X)]}]
if {!$rectangle} {
  set notch_x [expr {round($::env(NOTCH_X) * $dbu)}]
  set notch_y [expr {round($::env(NOTCH_Y) * $dbu)}]
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set passed 0
set failed 0
set listed 0

# A layout with signal wires is taken as routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Known misses: a check name and its reason on each line
set misses {}
if {[info exists ::env(CHECK_MISSES)] && [file exists $::env(CHECK_MISSES)]} {
  set list [open $::env(CHECK_MISSES)]
  foreach line [split [read $list] "\n"] {
    if {[regexp {^\s*([\w.]+)\s+(.*\S)} $line -> name reason] && ![string match #* $name]} {
      dict set misses $name $reason
    }
  }
  close $list
}

proc result {name ok detail} {
  set miss [dict exists $::misses $name]
  if {$ok && !$miss} {
    puts "PASS $name: $detail"
    incr ::passed
  } elseif {$ok} {
    puts "PASS $name: $detail (listed as a known miss, which can now go)"
    incr ::passed
  } else {
    puts "FAIL $name: $detail[expr {$miss ? " (listed miss: [dict get $::misses $name])" : ""}]"
    incr ::failed
    incr ::listed $miss
  }
}

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc box_of {object} {
  if {[string match *dbSBox* $object]} {
    set box $object
  } else {
    set box [$object getBBox]
  }
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# Centre lines of a routed wire, each {layer x0 y0 x1 y1}; a path that
# stays on one point, such as a via onto a pin, gives a line of no length
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
      set last [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {$last eq ""} {
        lappend paths [concat $layer $point $point]
      } elseif {$last ne $point} {
        lappend paths [concat $layer $last $point]
      }
      set last $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $paths
}

set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Outline. A rectangle is the planned core with its margins, free of hard
# blockages and obstructions, with rows over the whole core but at the macros.
if {$rectangle} {
  lassign $core_box cx0 cy0 cx1 cy1
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set margin_x [expr {$cx0 - [$die xMin]}]
  set margin_y [expr {$cy0 - [$die yMin]}]
  set margins [list $margin_x [expr {[$die xMax] - $cx1}] $margin_y [expr {[$die yMax] - $cy1}]]
  set problems {}
  if {[catch {[$block getDieAreaPolygon] isRect} is_rect] || !$is_rect} {
    lappend problems "the die is not a rectangle"
  }
  if {![inside $core_box $die_box]} {
    lappend problems "the core reaches out of the die"
  }
  if {[lindex $margins 1] != $margin_x || [lindex $margins 3] != $margin_y} {
    lappend problems "unequal margins"
  }
  foreach {name box} [list DIE_AREA $die_box CORE_AREA $core_box] {
    if {![info exists ::env($name)]} {
      lappend problems "no planned $name"
    } elseif {[lmap value $::env($name) {expr {round($value * $dbu)}}] ne $box} {
      lappend problems "$name planned as {$::env($name)}"
    }
  }
  result outline.die [expr {[llength $problems] == 0}] \
    "die [um [expr {[$die xMax] - [$die xMin]}]] x [um [expr {[$die yMax] - [$die yMin]}]] um, core [um [expr {$cx1 - $cx0}]] x [um [expr {$cy1 - $cy0}]] um at ([um $cx0], [um $cy0]), margins [um $margin_x] and [um [lindex $margins 1]] um west and east, [um $margin_y] and [um [lindex $margins 3]] um south and north[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"

  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lassign [box_of $blockage] x0 y0 x1 y1
      lappend hard "([um $x0], [um $y0]) to ([um $x1], [um $y1])"
    }
  }
  result outline.no_blockage [expr {[llength $hard] == 0}] \
    "[llength $hard] hard placement blockages[expr {[llength $hard] ? ": [join [lrange $hard 0 3] {, }]" : ""}]"

  set obstructed {}
  foreach obstruction [$block getObstructions] {
    lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
  }
  result outline.no_obstruction [expr {[llength $obstructed] == 0}] \
    "[llength $obstructed] routing obstructions[expr {[llength $obstructed] ? " on {[lsort -unique $obstructed]}" : ""}]"

  # Rows: each row position of the core covered from edge to edge by rows,
  # or by a macro with its halo where the rows are cut. A cut ends on a whole
  # site, so it may reach one site beyond the halo.
  set rows [$block getRows]
  set spans [dict create]
  set outside 0
  foreach row $rows {
    lassign [box_of $row] x0 y0 x1 y1
    incr outside [expr {![inside [list $x0 $y0 $x1 $y1] $core_box]}]
    dict lappend spans $y0 [list $x0 $x1]
  }
  set gaps {}
  set empty {}
  set positions 0
  if {[llength $rows] > 0} {
    set row_site [[lindex $rows 0] getSite]
    set row_height [$row_site getHeight]
    set cut_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lassign [box_of $inst] x0 y0 x1 y1
        set reach [expr {$halo + [$row_site getWidth]}]
        lappend cut_boxes [list [expr {$x0 - $reach}] [expr {$y0 - $halo}] [expr {$x1 + $reach}] [expr {$y1 + $halo}]]
      }
    }
    for {set y $cy0} {$y < $cy1} {incr y $row_height} {
      incr positions
      set covered [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
      if {[llength $covered] == 0} {
        lappend empty "y [um $y]"
      }
      foreach box $cut_boxes {
        if {[overlap $box [list $cx0 $y $cx1 [expr {$y + $row_height}]]]} {
          lappend covered [list [lindex $box 0] [lindex $box 2]]
        }
      }
      set reach $cx0
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span x0 x1
        if {$x0 > $reach} {
          lappend gaps "x [um $reach] to [um $x0] at y [um $y]"
        }
        set reach [expr {max($reach, $x1)}]
      }
      if {$reach < $cx1} {
        lappend gaps "x [um $reach] to [um $cx1] at y [um $y]"
      }
    }
  }
  set listed_gaps [concat [lmap position $empty {string cat "no row at " $position}] $gaps]
  result outline.rows_span [expr {[llength $rows] > 0 && [llength $gaps] == 0 && $outside == 0}] \
    "[llength $rows] rows, [llength $empty] of $positions row positions without a row, $outside rows outside the core, [llength $gaps] gaps away from the macros[expr {[llength $gaps] ? ": [join [lrange $listed_gaps 0 3] {, }]" : ""}]"
} else {
  set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
  set clearance [expr {round($::env(NOTCH_CLEARANCE) * $dbu)}]
  set row_keepout [list [expr {$notch_x - $clearance}] [expr {$notch_y - $clearance}] [$die xMax] [$die yMax]]

  set rows_in_notch 0
  foreach row [$block getRows] {
    if {[overlap [box_of $row] $row_keepout]} {
      incr rows_in_notch
    }
  }
  result outline.rows [expr {$rows_in_notch == 0}] "$rows_in_notch rows reach within [um $clearance] um of the notch"

  set hard_blockage 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [inside $notch [box_of $blockage]]} {
      set hard_blockage 1
    }
  }
  result outline.blockage $hard_blockage "hard placement blockage over the notch"

  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      if {[[$obstruction getBBox] getTechLayer] eq $layer && [inside $notch [box_of $obstruction]]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_layers [$layer getName]
    }
  }
  result outline.obstructions [expr {[llength $open_layers] == 0}] "layers without an obstruction over the notch: {$open_layers}"

  set cells_in_notch {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlap [box_of $inst] $notch]} {
      lappend cells_in_notch [$inst getName]
    }
  }
  result outline.cells [expr {[llength $cells_in_notch] == 0}] \
    "[llength $cells_in_notch] instances in the notch [lrange $cells_in_notch 0 4]"

  set shapes_in_notch 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[overlap [box_of $sbox] $notch]} {
          incr shapes_in_notch
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlap [box_of $wire] $notch]} {
      foreach path [wire_paths $wire] {
        lassign $path layer x0 y0 x1 y1
        if {[overlap [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] $notch]} {
          incr shapes_in_notch
        }
      }
    }
  }
  result outline.wires [expr {$shapes_in_notch == 0}] "$shapes_in_notch grid or signal shapes in the notch"
}

# Utilisation over the L, or over the core of a rectangle, of the netlist as
# first placed: the floorplan's figures when they are given, before placement
# adds its buffers. A rectangle is sized to start at UTILISATION or above.
set cell_area 0.0
set macro_area 0.0
set area_source [file tail $::env(CHECK_ODB)]
if {[info exists ::env(CHECK_START_AREA)] && $::env(CHECK_START_AREA) ne ""} {
  set figures [open $::env(CHECK_START_AREA)]
  lassign [gets $figures] cell_area macro_area area_source
  close $figures
} else {
  lassign [layout_areas $block] cell_area fill_area macro_area
  set cell_area [expr {$cell_area + $fill_area}]
}
lassign $core_box cx0 cy0 cx1 cy1
if {$rectangle} {
  set area [expr {double($cx1 - $cx0) * ($cy1 - $cy0) / $dbu / $dbu}]
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / $area}]
  set start_figure [format "%.2f %% of the core in %s (%.0f um2 cells, %.0f um2 macros, %.0f um2 core), at least %s %%" \
    $utilisation $area_source $cell_area $macro_area $area $::env(UTILISATION)]
  set on_target [expr {$utilisation >= $::env(UTILISATION)}]
} else {
  set area [expr {(double($cx1 - $cx0) * ($cy1 - $cy0) - double($cx1 - $notch_x) * ($cy1 - $notch_y)) / $dbu / $dbu}]
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / $area}]
  set start_figure [format "%.2f %% of the L in %s (%.0f um2 cells, %.0f um2 macros, %.0f um2 L), target %s %%" \
    $utilisation $area_source $cell_area $macro_area $area $::env(UTILISATION)]
  set on_target [expr {abs($utilisation - $::env(UTILISATION)) <= $::env(UTILISATION_TOLERANCE)}]
}

# A routed layout also gets its own figure, with the fill cells left out
if {$routed} {
  lassign [layout_areas $block] routed_cells - routed_macros
  append start_figure [format "; routed, %.2f %% in %s (%.0f um2 cells without fill)" \
    [expr {100.0 * ($routed_cells + $routed_macros) / $area}] [file tail $::env(CHECK_ODB)] $routed_cells]
}
result utilisation $on_target $start_figure

# Macros
proc macro_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return NULL
}

# The soft-bit store is a 2 x 2 block of 256-word buffers, or one row of two
# 512-word macros of two timeslots each
set softbit RM_IHPSG13_2P_256x32_c2_bm_bist
set pair RM_IHPSG13_2P_512x32_c2_bm_bist
set burst RM_IHPSG13_1P_256x32_c2_bm_bist
set pairs 0
set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr blocks
  }
  if {[[$inst getMaster] getName] eq $pair} {
    incr pairs
  }
}
if {$pairs > 0} {
  set plan [list \
    sb0 $pair *u_sb_pair0* MX lower west \
    sb1 $pair *u_sb_pair1* MX lower east]
  set planned_blocks 4
} else {
  set plan [list \
    sb0 $softbit *u_sb_buf0* MX lower west \
    sb1 $softbit *u_sb_buf1* MX lower east \
    sb2 $softbit *u_sb_buf2* R0 upper west \
    sb3 $softbit *u_sb_buf3* R0 upper east]
  set planned_blocks 6
}
lappend plan \
  bb0 $burst *u_burst_buf0* R0 north flush \
  bb1 $burst *u_burst_buf1* R0 north beside
set macros {}
result macros.count [expr {$blocks == $planned_blocks}] "$blocks block instances"

set site [expr {round(0.48 * $dbu)}]
set edge [expr {[info exists ::env(SOFTBIT_EDGE)] ? round($::env(SOFTBIT_EDGE) * $dbu) : $halo}]
# A rectangle's burst buffers stand west of the sample pins
set sample_west [$die xMax]
foreach bterm [$block getBTerms] {
  if {[string match smp_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set sample_west [expr {min($sample_west, [[$bpin getBBox] xMin])}]
    }
  }
}
foreach {key master pattern orient row column} $plan {
  set inst [macro_of $master $pattern]
  if {$inst eq "NULL"} {
    result macros.$key 0 "no single $master matching $pattern"
    continue
  }
  dict set macros $key $inst
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {![inside $box $core_box]} {
    lappend problems "outside the core"
  }
  if {$x0 % 5 || $y0 % 5} {
    lappend problems "off the 0.005 um grid"
  }
  if {!$rectangle && [overlap $box $notch]} {
    lappend problems "in the notch"
  }
  if {[$inst getOrient] ne $orient} {
    lappend problems "orientation [$inst getOrient], planned $orient"
  }
  # Signal pins face the channel (soft-bit rows) or south (burst buffers)
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_y [[$iterm getBBox] yMin]
    }
  }
  set pins_low [expr {[tcl::mathfunc::max {*}$pin_y] < $y0 + ($y1 - $y0) / 2}]
  switch $row {
    lower {
      if {$y0 != $cy0} { lappend problems "not flush with the south edge" }
      if {$pins_low} { lappend problems "pins face south, away from the logic" }
    }
    upper {
      if {!$pins_low} { lappend problems "pins face north, away from the channel" }
    }
    north {
      if {$y1 != $cy1} { lappend problems "not flush with the north edge" }
      if {$rectangle && $x1 > $sample_west} { lappend problems "not west of the sample pins" }
      if {!$rectangle && $x1 > $notch_x} { lappend problems "not in the west arm" }
      if {!$pins_low} { lappend problems "pins face north" }
    }
  }
  # The columns keep a halo from the core's west and east edges, or SOFTBIT_EDGE
  set keeps "a [um $halo] um halo"
  if {$column in {west east} && [info exists ::env(SOFTBIT_EDGE)]} {
    set keeps "[um $edge] um from the core's edge"
  }
  switch $column {
    west {set edge_off [expr {abs($x0 - ($cx0 + $edge))}]}
    east {set edge_off [expr {abs($x1 - ($cx1 - $edge))}]}
    flush {set edge_off [expr {abs($x0 - $cx0)}]}
    beside {
      set edge_off [expr {[dict exists $macros bb0]
        ? abs($x0 - ([[[dict get $macros bb0] getBBox] xMax] + $halo)) : 0}]
    }
  }
  if {$edge_off > $site} {
    lappend problems "[um $edge_off] um off its column, which keeps $keeps"
  }
  result macros.$key [expr {[llength $problems] == 0}] \
    "[$inst getName] at ([um $x0], [um $y0]) [$inst getOrient][expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

set overlaps 0
set keys [dict keys $macros]
foreach a $keys {
  foreach b $keys {
    if {$a < $b && [overlap [box_of [dict get $macros $a]] [box_of [dict get $macros $b]]]} {
      incr overlaps
    }
  }
}
result macros.overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

if {[llength $keys] == 6} {
  lassign [box_of [dict get $macros sb0]] l0x0 l0y0 l0x1 l0y1
  lassign [box_of [dict get $macros sb1]] l1x0 l1y0 l1x1 l1y1
  lassign [box_of [dict get $macros sb2]] u0x0 u0y0 u0x1 u0y1
  lassign [box_of [dict get $macros sb3]] u1x0 u1y0 u1x1 u1y1
  set gap [expr {($l1x0 - $l0x1) / double($dbu)}]
  set channel [expr {($u0y0 - $l0y1) / double($dbu)}]
  result macros.columns [expr {$l0x0 == $u0x0 && $l1x0 == $u1x0 && $gap >= 200.0 && $gap <= 240.0}] \
    [format "columns at x %s and %s (lower row), %s and %s (upper row), %.2f um apart" \
       [um $l0x0] [um $l1x0] [um $u0x0] [um $u1x0] $gap]
  result macros.channel [expr {$u1y0 == $u0y0 && abs($channel - $::env(SOFTBIT_CHANNEL)) <= 4.0}] \
    [format "channel between the rows %.2f um" $channel]

  # Soft blockages over the two channels, none over the central gap
  set channels 0
  set others 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    lassign [box_of $blockage] bx0 by0 bx1 by1
    if {$by0 >= $l0y1 && $by1 <= $u0y0 && (($bx0 >= $l0x0 && $bx1 <= $l0x1) || ($bx0 >= $l1x0 && $bx1 <= $l1x1))} {
      incr channels
    } else {
      incr others
    }
  }
  result keepout.channels [expr {$channels == 2 && $others == 0}] \
    "$channels soft blockages over the channels, $others elsewhere"
} elseif {$pairs > 0 && [dict exists $macros sb0] && [dict exists $macros sb1]} {
  # One row of two soft-bit macros with the fabric side's gap between them,
  # and no soft blockage, because the row has no channel
  lassign [box_of [dict get $macros sb0]] l0x0 l0y0 l0x1 l0y1
  lassign [box_of [dict get $macros sb1]] l1x0 l1y0 l1x1 l1y1
  set gap [expr {($l1x0 - $l0x1) / double($dbu)}]
  result macros.row [expr {$l0y0 == $l1y0 && $gap >= 200.0 && $gap <= 240.0}] \
    [format "soft-bit macros at x %s and %s, y %s and %s, %.2f um apart" \
       [um $l0x0] [um $l1x0] [um $l0y0] [um $l1y0] $gap]

  set soft 0
  foreach blockage [$block getBlockages] {
    incr soft [$blockage isSoft]
  }
  result keepout.channels [expr {$soft == 0}] "$soft soft blockages, none planned"
}

# Halos: no cell within the halo of a macro, where it lies inside the core.
# The boxes serve the grid's Metal5 check below too.
set halo_hits 0
set macro_boxes {}
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
    lappend halo_boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_of $inst]
  foreach keepout $halo_boxes {
    if {[overlap $box $keepout]} {
      incr halo_hits
      break
    }
  }
}
result keepout.halos [expr {$halo_hits == 0}] "$halo_hits cells within [um $halo] um of a macro"

# Pins
proc pins_of {pattern} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} continue
    set bterm
  }
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  box_of [lindex $pins 0]
}

proc pin_layer {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName
}

proc check_pins {name patterns test} {
  set bad {}
  set count 0
  foreach pattern $patterns {
    foreach bterm [pins_of $pattern] {
      incr count
      set box [pin_box $bterm]
      if {$box eq "" || ![uplevel #0 [list apply [list {box bterm} $test] $box $bterm]]} {
        lappend bad [$bterm getName]
      }
    }
  }
  result pins.$name [expr {$count > 0 && [llength $bad] == 0}] \
    "$count pins[expr {[llength $bad] ? ", misplaced: [lrange $bad 0 7]" : ""}]"
}

set corner_limit [expr {150 * $dbu}]
if {$rectangle} {
  # Sample port on Metal2 on the north edge, starting within the corner limit
  # east of the burst buffers' planned east edge (bb0 flush west, bb1 a halo
  # beside it, so that a moved macro fails its own rule only), and the status
  # pins east of it
  set burst_width [[[ord::get_db] findMaster $burst] getWidth]
  set burst_x1 [expr {$cx0 + 2 * $burst_width + $halo}]
  check_pins sample {smp_*} {
    lassign $box x0 y0 x1 y1
    expr {$y1 == [$::die yMax] && [pin_layer $bterm] eq "Metal2"
          && $x0 >= $::burst_x1 && ($x0 + $x1) / 2 - $::burst_x1 <= $::corner_limit}
  }
  set sample_x1 {}
  foreach bterm [pins_of smp_*] {
    set box [pin_box $bterm]
    if {$box ne ""} {
      set sample_x1 [expr {$sample_x1 eq "" ? [lindex $box 2] : max($sample_x1, [lindex $box 2])}]
    }
  }
  check_pins status {clk_core st_* irq} {
    lassign $box x0 y0 x1 y1
    expr {$::sample_x1 ne "" && $y1 == [$::die yMax] && $x0 >= $::sample_x1}
  }
} else {
  check_pins sample {smp_*} {
    lassign $box x0 y0 x1 y1
    set on_edge [expr {($x1 == $::notch_x && $y0 >= $::notch_y) || ($y1 == $::notch_y && $x0 >= $::notch_x)}]
    set distance [expr {abs(($x0 + $x1) / 2 - $::notch_x) + abs(($y0 + $y1) / 2 - $::notch_y)}]
    expr {$on_edge && $distance <= $::corner_limit}
  }
  check_pins status {clk_core st_* irq} {
    lassign $box x0 y0 x1 y1
    expr {$y1 == $::notch_y && $x0 >= $::notch_x}
  }
}
set clock_box [pin_box [$block findBTerm clk_core]]
check_pins core_reset {rst_core_n} {
  lassign $box x0 y0 x1 y1
  lassign $::clock_box c0 d0 c1 d1
  expr {abs($x0 - $c0) + abs($y0 - $d0) <= 20 * $::dbu}
}
if {[dict exists $macros sb0] && [dict exists $macros sb1]} {
  set gap_x0 [[[dict get $macros sb0] getBBox] xMax]
  set gap_x1 [[[dict get $macros sb1] getBBox] xMin]
  check_pins fabric {clk_fab rst_fab_n sb_* reg_*} {
    lassign $box x0 y0 x1 y1
    expr {$y0 == [$::die yMin] && $x0 >= $::gap_x0 && $x1 <= $::gap_x1}
  }
}
check_pins scan {scan_*} {
  lassign $box x0 y0 x1 y1
  expr {$x0 == [$::die xMin]}
}

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result pins.supply [expr {$supply_layers eq "TopMetal1"}] "supply pins on {$supply_layers}"

# Scan chains
proc master_of {inst} {
  [$inst getMaster] getName
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock port of a flop, through clock gates and buffers
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    switch -glob -- [master_of $driver] {
      sg13g2_slgcp* - sg13g2_lgcp* {set net [[$driver findITerm CLK] getNet]}
      sg13g2_buf* - sg13g2_inv* {set net [[$driver findITerm A] getNet]}
      default {break}
    }
  }
  return unknown
}

# Loads of a net and of the buffers and inverters behind it, each with the
# number of inversions on the way
proc loads_through_buffers {net {inversions 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch -glob -- [master_of $inst] {
      sg13g2_buf* - sg13g2_dlygate* {
        lappend loads {*}[loads_through_buffers [[$inst findITerm X] getNet] $inversions]
      }
      sg13g2_inv* {
        lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
      default {
        lappend loads [list $iterm $inversions]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list $bterm $inversions]
  }
  return $loads
}

proc source_through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return logic
    }
    switch -glob -- [master_of $driver] {
      sg13g2_buf* - sg13g2_dlygate* - sg13g2_inv* {set net [[$driver findITerm A] getNet]}
      sg13g2_tie* {return tie}
      sg13g2_sdf* {return $driver}
      default {return logic}
    }
  }
  return logic
}

# Spare flops stay out of the chains until an ECO takes them
set plain {}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [string match sg13g2_sdf* [master_of $inst]]
    continue
  }
  switch -glob -- [master_of $inst] {
    sg13g2_df* - sg13g2_dl[hl]* {lappend plain [$inst getName]}
    sg13g2_sdf* {lappend scan_flops $inst}
  }
}
result scan.flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain ones[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}], $spare_flops spare flops left out"

# Both the scan flops and the clock gates take scan_en on pins named SCE
set scan_en_loads {}
set gate_test_loads {}
foreach item [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  lassign $item load inversions
  if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SCE" && $inversions % 2 == 0} {
    if {[string match sg13g2_sdf* [master_of [$load getInst]]]} {
      lappend scan_en_loads [$load getInst]
    } else {
      lappend gate_test_loads [$load getInst]
    }
  }
}
result scan.enable [expr {[llength $scan_en_loads] == [llength $scan_flops]}] \
  "[llength $scan_en_loads] of [llength $scan_flops] scan enables on scan_en"

set clock_gates {}
foreach inst [$block getInsts] {
  if {[master_of $inst] eq "sg13g2_slgcp_1"} {
    lappend clock_gates $inst
  }
}
result scan.gates [expr {[llength $clock_gates] > 0 && [llength $gate_test_loads] == [llength $clock_gates]}] \
  "[llength $gate_test_loads] of [llength $clock_gates] clock gates open by scan_en"

set in_chain [dict create]
set chain_position [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain == 7 ? "clk_fab" : "clk_core"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set problems {}
  set last NULL
  while {$net ne "NULL"} {
    set next {}
    set ends 0
    foreach item [loads_through_buffers $net] {
      lassign $item load inversions
      if {$inversions % 2} {
        continue
      }
      if {[string match *BTerm* $load] && [$load getName] eq "scan_out\[$chain\]"} {
        incr ends
      } elseif {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {$ends == 1 && [llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      lappend problems "a link with [llength $next] scan inputs and $ends chain ends"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $in_chain $flop]} {
      lappend problems "[$flop getName] seen twice"
      break
    }
    dict set in_chain $flop $chain
    if {[clock_of $flop] ne $expected} {
      lappend problems "[$flop getName] on [clock_of $flop]"
    }
    incr length
    dict set chain_position $flop $length
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  set chain_length($chain) $length
  if {$net eq "NULL"} {
    lappend problems "open"
  }
  if {$last ne "NULL"} {
    set source [source_through_buffers [[$last findITerm D] getNet]]
    if {[string match *meta* [$last getName]] || $source in {port tie}
        || ($source ni {logic} && [clock_of $source] ne $expected)} {
      lappend problems "ends on the first stage of a synchronizer, [$last getName]"
    }
  }
  result scan.chain$chain [expr {$length > 0 && [llength $problems] == 0}] \
    "$length flops on $expected[expr {[llength $problems] ? ": [join [lrange $problems 0 3] {; }]" : ""}]"
}
result scan.coverage [expr {[dict size $in_chain] == [llength $scan_flops]}] \
  "[dict size $in_chain] of [llength $scan_flops] scan flops in a chain"

# Named flops: each pattern of CHECK_SCAN_NAMED must name a scan flop, and
# every flop it names must sit in a chain. The patterns are split on spaces
# and not read as a Tcl list, which would strip the escapes of the brackets,
# and are matched against the names with and without those escapes.
if {[info exists ::env(CHECK_SCAN_NAMED)] && [string trim $::env(CHECK_SCAN_NAMED)] ne ""} {
  set placed {}
  set problems {}
  foreach pattern [regexp -all -inline {\S+} $::env(CHECK_SCAN_NAMED)] {
    set matched 0
    foreach inst $scan_flops {
      set name [$inst getName]
      if {![string match $pattern $name] && ![string match $pattern [string map {\\ {}} $name]]} {
        continue
      }
      incr matched
      if {[dict exists $in_chain $inst]} {
        set chain [dict get $in_chain $inst]
        lappend placed "$name on chain $chain at [dict get $chain_position $inst] of $chain_length($chain)"
      } else {
        lappend problems "$name in no chain"
      }
    }
    if {$matched == 0} {
      lappend problems "$pattern names no scan flop"
    }
  }
  set named [concat $problems $placed]
  result scan.named [expr {[llength $problems] == 0}] \
    "[join [lrange $named 0 7] {, }][expr {[llength $named] > 8 ? ", and [expr {[llength $named] - 8}] more" : ""}]"
}

# Layers
set max_layer [$block getMaxRoutingLayer]
set min_layer [$block getMinRoutingLayer]
set top_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
set bottom_name [expr {$min_layer > 0 ? [[$tech findRoutingLayer $min_layer] getName] : "unset"}]
result layers.signal [expr {$top_name eq "TopMetal1" && $bottom_name in {Metal1 Metal2}}] \
  "signal routing $bottom_name to $top_name"

set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      lappend grid_layers [[$sbox getTechLayer] getName]
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
result layers.grid [expr {$grid_layers eq {Metal1 Metal5 TopMetal1}}] "grid on {$grid_layers}"

# Metal5 stripes of the core grid: both supplies over the logic, every
# stripe clear of the rails and of the macros with their halos. A Metal5
# shape of 10 um or more whose centre lies outside every macro is taken as
# a core stripe.
set rails {}
set stripes {}
set stripe_figures {}
foreach supply {VDD VSS} {
  set count 0
  set length 0
  set net [$block findNet $supply]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        set box [box_of $sbox]
        if {$layer eq "Metal1"} {
          lappend rails $box
          continue
        }
        if {$layer ne "Metal5" || max([$sbox getDX], [$sbox getDY]) < 10 * $dbu} {
          continue
        }
        lassign $box x0 y0 x1 y1
        set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        set on_macro 0
        foreach macro $macro_boxes {
          if {[inside [concat $centre $centre] $macro]} {
            set on_macro 1
          }
        }
        if {!$on_macro} {
          lappend stripes $box
          incr count
          incr length [expr {max([$sbox getDX], [$sbox getDY])}]
        }
      }
    }
  }
  dict set stripe_figures $supply [list $count $length]
}
lassign [dict get $stripe_figures VDD] vdd_count vdd_length
lassign [dict get $stripe_figures VSS] vss_count vss_length
result grid.metal5 [expr {$vdd_count > 0 && $vss_count > 0}] \
  "core Metal5 stripes: VDD $vdd_count ([um $vdd_length] um), VSS $vss_count ([um $vss_length] um)"

set over_rails 0
set in_halos 0
foreach stripe $stripes {
  foreach rail $rails {
    if {[overlap $stripe $rail]} {
      incr over_rails
      break
    }
  }
  foreach keepout $halo_boxes {
    if {[overlap $stripe $keepout]} {
      incr in_halos
      break
    }
  }
}
result grid.metal5_clear [expr {[llength $stripes] > 0 && $over_rails == 0 && $in_halos == 0}] \
  "of [llength $stripes] core Metal5 stripes, $over_rails lie over a Metal1 rail and $in_halos reach a macro or its halo"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach path [wire_paths $wire] {
      if {[lindex $path 0] eq "TopMetal2"} {
        incr high_wires
      }
    }
  }
}
result layers.top [expr {$high_wires == 0}] "$high_wires signal shapes on TopMetal2"

# Supplies
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies.pins [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] supply pins off VDD or VSS[expr {[llength $open_supplies] ? ": [lrange $open_supplies 0 4]" : ""}]"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set ok [expr {$net ne "NULL" && [llength [$net getSWires]] > 0 && [llength [$net getBTerms]] > 0}]
  if {$ok && [catch {check_power_grid -net $supply} message]} {
    set ok 0
  }
  result supplies.$supply $ok "grid, block pins and connectivity of $supply[expr {$ok ? "" : ": $message"}]"
}

# Tap file read ports: each within a wire budget of the first flops of its
# lane (ports 0 to N_LANES - 1) or of the DFE term (the last two ports). The
# budget holds the wire along the logic from a read-port flop to the first
# flops it feeds: the routed wire on a routed layout, and the straight hops
# between the cells on a placed one. The straight distance is reported
# beside it.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc hop {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Routed wire from the driver of a net to each load, through the wire's
# graph of points. A pin joins the points that lie on its shapes.
proc wire_lengths {net} {
  if {[info exists ::wire_cache($net)]} {
    return $::wire_cache($net)
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set ::wire_cache($net) {}
    return {}
  }

  # Points and segments of the wire
  set segments {}
  set points [dict create]
  foreach path [wire_paths $wire] {
    lassign $path layer x0 y0 x1 y1
    dict set points [list $x0 $y0] 1
    dict set points [list $x1 $y1] 1
    if {$x0 != $x1 || $y0 != $y1} {
      lappend segments [list $x0 $y0 $x1 $y1]
    }
  }

  # Edges, with each segment cut where another point lies on it
  set edges [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on [list [list $x0 $y0] [list $x1 $y1]]
    dict for {point -} $points {
      lassign $point x y
      if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
          || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        lappend on $point
      }
    }
    set on [lsort -integer -index 1 [lsort -integer -index 0 $on]]
    for {set i 1} {$i < [llength $on]} {incr i} {
      set a [lindex $on [expr {$i - 1}]]
      set b [lindex $on $i]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }

  # Pins on the points
  set driver {}
  set pins [dict create]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set touched {}
    dict for {point -} $points {
      lassign $point x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend touched $point
      }
    }
    dict set pins $iterm $touched
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }

  # Shortest ways from the driver's points
  set result {}
  if {$driver ne "" && [llength [dict get $pins $driver]] > 0} {
    set distance [dict create]
    set open [dict create]
    foreach point [dict get $pins $driver] {
      dict set distance $point 0
      dict set open $point 0
    }
    while {[dict size $open] > 0} {
      set best {}
      dict for {point value} $open {
        if {$best eq "" || $value < $nearest} {
          set best $point
          set nearest $value
        }
      }
      dict unset open $best
      if {![dict exists $edges $best]} {
        continue
      }
      foreach edge [dict get $edges $best] {
        lassign $edge next length
        set total [expr {$nearest + $length}]
        if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
          dict set distance $next $total
          dict set open $next $total
        }
      }
    }
    dict for {iterm touched} $pins {
      if {$iterm eq $driver} {
        continue
      }
      set reach {}
      foreach point $touched {
        if {[dict exists $distance $point]} {
          lappend reach [dict get $distance $point]
        }
      }
      if {[llength $reach] > 0} {
        dict set result $iterm [tcl::mathfunc::min {*}$reach]
      }
    }
  }
  set ::wire_cache($net) $result
  return $result
}

# Longest way, along the logic, from a flop to each first flop it reaches:
# the straight hops between cells and, where the layout is routed, the
# routed wire from each driver to its load. A link with no routed wire is
# counted in ::unrouted.
proc first_flops {start} {
  set reached {}
  set front [list [list $start 0 0]]
  for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach item $front {
      lassign $item inst length wire
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set routes [expr {$::routed ? [wire_lengths [$iterm getNet]] : {}}]
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set sink [$load getInst]
          set total [expr {$length + [hop $inst $sink]}]
          set routed_total $wire
          if {$::routed} {
            if {[dict exists $routes $load]} {
              set routed_total [expr {$wire + [dict get $routes $load]}]
            } else {
              incr ::unrouted
            }
          }
          set master [$sink getMaster]
          if {[string match sg13g2_sdf* [$master getName]]} {
            if {![dict exists $reached $sink]} {
              dict set reached $sink [list $total $routed_total]
            } else {
              lassign [dict get $reached $sink] longest longest_wire
              dict set reached $sink [list [expr {max($longest, $total)}] [expr {max($longest_wire, $routed_total)}]]
            }
          } elseif {![$master isBlock]} {
            lappend next [list $sink $total $routed_total]
          }
        }
      }
    }
    set front $next
  }
  return $reached
}

set n_lanes $::env(N_LANES)
set tap_width 20
set ports {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *u_tap_rf.rd_data* $name] || ![string match sg13g2_sdf* [master_of $inst]]} {
    continue
  }
  set indexes [regexp -all -inline {\d+} [lindex [split $name .] end]]
  set port [expr {[llength $indexes] >= 2 ? [lindex $indexes 0] : [lindex $indexes 0] / $tap_width}]
  dict lappend ports $port $inst
}
set limit [expr {$::env(TAP_WIRE_LIMIT) * $dbu}]
result tap.ports [expr {[dict size $ports] == $n_lanes + 2}] "[dict size $ports] read ports found for $n_lanes lanes"
foreach port [lsort -integer [dict keys $ports]] {
  set unit_name [expr {$port < $n_lanes ? "lane\[$port\]." : "u_dfe_term."}]
  set worst 0
  set along 0
  set wire 0
  set sinks 0
  set unrouted 0
  foreach flop [dict get $ports $port] {
    dict for {sink lengths} [first_flops $flop] {
      if {[string first $unit_name [string map {\\ {}} [$sink getName]]] >= 0} {
        lassign $lengths length routed_length
        incr sinks
        set worst [expr {max($worst, [hop $flop $sink])}]
        set along [expr {max($along, $length)}]
        set wire [expr {max($wire, $routed_length)}]
      }
    }
  }
  set unit [expr {$port < $n_lanes ? "lane $port" : "the DFE term"}]
  set routed_note ""
  if {$routed} {
    set routed_note ", [um $wire] um of routed wire along it"
    if {$unrouted > 0} {
      append routed_note ", $unrouted links without a routed wire"
    }
  }
  set judged [expr {$routed ? $wire : $along}]
  result tap.port$port [expr {$sinks > 0 && $judged <= $limit && $unrouted == 0}] \
    "[um $worst] um straight to the first flops of $unit ($sinks reached, [um $along] um along the logic$routed_note), limit $::env(TAP_WIRE_LIMIT) um of wire along the logic"
}

# Spare cells: whole clusters, every input of a spare that is not in use
# tied within its cluster (a flop's clock on the clock tree) and every output
# open, and a whole cluster within the reach of every register. A cluster
# stays whole when an ECO uses some of its cells.
set functions [lmap entry $::env(SPARE_GATES) {lindex [split $entry :] 0}]
set clusters [dict create]
set spare_area 0.0
set loose {}
set used {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> number function]} {
    continue
  }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict lappend clusters $number [list $function [centre $inst]]

  # A spare that drives a net of the design is in use, wired by an ECO
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match "spare_${number}_*" [$net getName]]} {
      set in_use 1
    }
  }
  if {$in_use} {
    lappend used [$inst getName]
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set on_tie [expr {$net ne "NULL" && [string match "spare_${number}_*" [$net getName]]}]
    if {[$iterm getSigType] eq "CLOCK"} {
      if {$net eq "NULL" || $on_tie} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      continue
    }
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[string match sg13g2_tie* [$master getName]] ? !$on_tie : $net ne "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    } elseif {!$on_tie} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set whole {}
dict for {number members} $clusters {
  set have [lmap member $members {lindex $member 0}]
  set missing 0
  foreach function $functions {
    incr missing [expr {$function ni $have}]
  }
  if {$missing == 0} {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [lindex $member 1] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend whole [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
}
result spares.clusters [expr {[llength $whole] > 0 && [llength $whole] == [dict size $clusters]}] \
  [format "%d whole clusters of %d, %.0f um2 of spare cells" [llength $whole] [dict size $clusters] $spare_area]
result spares.tied [expr {[llength $loose] == 0}] \
  "[llength $loose] spare pins not on their cluster's ties or not open[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}], [llength $used] spares in use"

set reach 0
set farthest none
foreach inst $scan_flops {
  lassign [centre $inst] x y
  set nearest 1e18
  foreach cluster $whole {
    lassign $cluster cx cy
    set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest [$inst getName]
  }
}
result spares.reach [expr {[llength $whole] > 0 && $reach <= $::env(SPARE_REACH) * $dbu}] \
  "every register within [um $reach] um (Manhattan) of a whole spare cluster, farthest $farthest, limit $::env(SPARE_REACH) um"

if {$listed > 0} {
  puts "floorplan check: $passed passed, $failed failed, $listed of them listed misses"
} else {
  puts "$passed passed, $failed failed"
}
exit [expr {$failed > $listed}]
