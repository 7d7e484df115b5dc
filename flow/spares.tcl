# Spare cells for metal-only changes: one cluster of gates and flops at each
# point of a staggered lattice over the logic area, placed where global
# placement left the most room. Inputs are tied, outputs stay open.

# The flow sources hooks inside a procedure, and the procedures below share
# these names
global gated_sinks rows row_height row_bottoms site_width keep_outs fences placed_boxes occupied bin \
  cluster_width cluster_height near pitch core_x0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set near [expr {round($::env(SPARE_SEARCH) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Cluster contents, from the floorplan figures: function and cell. The flop
# named flop has no reset, so its RESET_B is tied high; every other input but
# the clock is tied low.
set cluster_cells {}
foreach entry $::env(SPARE_GATES) {
  lassign [split $entry :] function cell
  lappend cluster_cells $function $cell [expr {$function eq "flop" ? "high" : ""}]
}
set tie_fanout $::env(SPARE_TIE_FANOUT)

# Rows by their lower edge
set row_height 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_bottoms [lsort -integer [dict keys $rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Keep-outs: macros with their halos and the hard placement blockages. The
# soft ones over the soft-bit channels take spares between the halos,
# because legalization can still put a register there.
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Fences that take no spares are kept a margin clear of them, so that a
# cluster in a lane does not crowd the read-port flops at its centre
set margin [expr {round($::env(SPARE_FENCE_MARGIN) * $dbu)}]
set fences {}
foreach region [$block getRegions] {
  set grow [expr {[$region getName] in $::env(SPARE_FENCES) ? 0 : $margin}]
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                                 [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]]
  }
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# Cell area from global placement, in bins of one row height
set bin $row_height
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  dict incr occupied $key [expr {[$master getWidth] * [$master getHeight] / $dbu}]
}

# Cells of a cluster in rows: the two flops take a row each, and the gates
# and ties share the other two
set masters [dict create]
foreach {function cell reset} $cluster_cells {
  dict set masters $cell [[ord::get_db] findMaster $cell]
}
set tielo [[ord::get_db] findMaster sg13g2_tielo]
set tiehi [[ord::get_db] findMaster sg13g2_tiehi]
set gates_width 0
foreach {function cell reset} $cluster_cells {
  if {![string match *df* $cell]} {
    incr gates_width [[dict get $masters $cell] getWidth]
  }
}
set low_pins 0
foreach {function cell reset} $cluster_cells {
  foreach mterm [[dict get $masters $cell] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"
        && !($reset eq "high" && [$mterm getName] eq "RESET_B")} {
      incr low_pins
    }
  }
}
set ties_low [expr {($low_pins + $tie_fanout - 1) / $tie_fanout}]
incr gates_width [expr {$ties_low * [$tielo getWidth] + [$tiehi getWidth]}]
set flop_width [[dict get $masters sg13g2_sdfrbpq_1] getWidth]
set cluster_width [expr {max($flop_width, ($gates_width + 1) / 2)}]
set cluster_width [expr {(($cluster_width + $site_width - 1) / $site_width + 1) * $site_width}]
set cluster_height [expr {4 * $row_height}]

# Footprint of a cluster whose lower left corner is on a row edge and a site
proc footprint_ok {x y} {
  global rows cluster_width cluster_height row_height keep_outs placed_boxes
  for {set r 0} {$r < 4} {incr r} {
    set bottom [expr {$y + $r * $row_height}]
    if {![dict exists $rows $bottom]} {
      return 0
    }
    lassign [dict get $rows $bottom] row_x0 row_x1
    if {$x < $row_x0 || $x + $cluster_width > $row_x1} {
      return 0
    }
  }
  set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
  if {[overlaps $box $keep_outs] || [overlaps $box $placed_boxes]} {
    return 0
  }
  expr {[fence_of $box] ne "NULL"}
}

# A cluster lies outside every fence, or wholly inside one that takes spares,
# whose members it then joins. The small fences hold read-port and sample
# flops at the placement density and take none.
proc fence_of {box} {
  global fences
  lassign $box x0 y0 x1 y1
  set hits {}
  foreach fence $fences {
    lassign $fence name fence_box
    if {[overlaps $box [list $fence_box]]} {
      lappend hits $fence
    }
  }
  if {[llength $hits] == 0} {
    return ""
  }
  lassign [lindex $hits 0] name fence_box
  lassign $fence_box fx0 fy0 fx1 fy1
  if {[llength $hits] == 1 && $name in $::env(SPARE_FENCES)
      && $x0 >= $fx0 && $y0 >= $fy0 && $x1 <= $fx1 && $y1 <= $fy1} {
    return $name
  }
  return NULL
}

proc crowding {x y} {
  global occupied bin cluster_width cluster_height
  set area 0
  for {set bx [expr {$x / $bin}]} {$bx <= ($x + $cluster_width) / $bin} {incr bx} {
    for {set by [expr {$y / $bin}]} {$by <= ($y + $cluster_height) / $bin} {incr by} {
      if {[dict exists $occupied "$bx,$by"]} {
        incr area [dict get $occupied "$bx,$by"]
      }
    }
  }
  return $area
}

# Lowest-crowded footprint within the search distance of a lattice point,
# or else the nearest legal one within a pitch that keeps half a pitch from
# the clusters already placed. A point inside a macro so moves to the
# macro's halo, next to the flops at its pins.
proc spot_for {px py} {
  global near pitch row_height site_width row_bottoms cluster_width cluster_height core_x0 placed_boxes
  set best {}
  foreach reach [list $near $pitch] {
    set step [expr {$reach == $near ? $row_height : 2 * $row_height}]
    foreach bottom $row_bottoms {
      set dy [expr {abs($bottom + $cluster_height / 2 - $py)}]
      if {$dy > $reach} {
        continue
      }
      for {set cx [expr {$px - $reach}]} {$cx <= $px + $reach} {incr cx $step} {
        set x [expr {$core_x0 + (($cx - $cluster_width / 2 - $core_x0) / $site_width) * $site_width}]
        set distance [expr {$dy + abs($x + $cluster_width / 2 - $px)}]
        if {$distance > $reach || ![footprint_ok $x $bottom]} {
          continue
        }
        if {$reach == $pitch && ![apart $x $bottom]} {
          continue
        }
        set score [expr {$reach == $near ? [crowding $x $bottom] * 1000 + $distance : $distance}]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $x $bottom]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return {}
}

proc apart {x y} {
  global placed_boxes pitch
  foreach box $placed_boxes {
    lassign $box x0 y0
    if {abs($x0 - $x) + abs($y0 - $y) < $pitch / 2} {
      return 0
    }
  }
  return 1
}

proc tie_net {name master inst_name x y orient} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block $master $inst_name]
  $tie setOrient $orient
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  [$tie findITerm [expr {[$master getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
  return $net
}

# The spare flops take the gated clock of the nearest register behind a
# clock gate, so that the tree builder reaches them and every register has a
# clock in the sign-off, while the clock stays off when their unit idles
set gated_sinks {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(SPARE_CLOCK_GATE)} {
      lassign [$inst getLocation] x y
      lappend gated_sinks [list $x $y $net]
    }
  }
}

proc gated_clock {x y} {
  set best {}
  set best_distance 0
  foreach sink $::gated_sinks {
    lassign $sink sx sy net
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set core [$block getCoreArea]
set core_x0 [$core xMin]

# Points along the sides of the fences that take no spares but hold
# registers, at most half a pitch apart, so that their registers are in
# reach from outside
set points {}
foreach region [$block getRegions] {
  if {[$region getName] ni $::env(SPARE_EDGE_FENCES)} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set out_x [expr {$cluster_width / 2}]
  set out_y [expr {$cluster_height / 2}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set steps [expr {int(ceil(2.0 * $height / $pitch))}]
  for {set step 0} {$step <= $steps} {incr step} {
    set y [expr {[$box yMin] + $step * $height / $steps}]
    lappend points [list [expr {[$box xMin] - $out_x}] $y] [list [expr {[$box xMax] + $out_x}] $y]
  }
  set steps [expr {int(ceil(2.0 * $width / $pitch))}]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {[$box xMin] + $step * $width / $steps}]
    lappend points [list $x [expr {[$box yMin] - $out_y}]] [list $x [expr {[$box yMax] + $out_y}]]
  }
}

# Lattice: rows of points one pitch apart, points two pitches apart along a
# row, every other row shifted by a pitch. No point of the core is then more
# than one pitch of Manhattan distance from a lattice point.
set lattice_row 0
for {set py [expr {[$core yMin] + $pitch / 2}]} {$py < [$core yMax]} {incr py $pitch} {
  set shift [expr {($lattice_row % 2) * $pitch}]
  incr lattice_row
  for {set column [expr {[$core xMin] + $pitch / 2 + $shift - 2 * $pitch}]} {$column < [$core xMax] + 2 * $pitch} {incr column [expr {2 * $pitch}]} {
    # Points just outside the core move onto its edge, where the shifted
    # rows would otherwise leave a strip out of reach
    set px [expr {min(max($column, [$core xMin] + $cluster_width / 2), [$core xMax] - $cluster_width / 2)}]
    if {$px == $column || abs($px - $column) < $pitch} {
      lappend points [list $px $py]
    }
  }
}

set placed_boxes {}
foreach point $points {
  lassign $point px py
  set spot [spot_for $px $py]
  if {$spot ne ""} {
    lassign $spot x y
    lappend placed_boxes [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
  }
}
set spots $placed_boxes

# Redundant clusters, where SPARE_PRUNE_REACH is set. The lattice, the fence
# points and the channel points overlap, so a cluster can go when every
# point of the rows within that reach of it lies within it of another
# cluster too. Rows rather than registers are judged, because registers
# still move after global placement (a soft-bit read flop by 100 um), and
# the reach stays under SPARE_REACH by the same token. The clusters that
# reach the fewest points go first.
if {[info exists ::env(SPARE_PRUNE_REACH)] && $::env(SPARE_PRUNE_REACH) ne ""} {
  set prune_reach [expr {round($::env(SPARE_PRUNE_REACH) * $dbu)}]
  set step [expr {2 * $row_height}]
  set sample_rows {}
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set xs {}
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      if {![overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keep_outs]} {
        lappend xs $x
      }
    }
    lappend sample_rows [list $y $count $xs]
    incr count [llength $xs]
  }

  array unset covered
  set reached {}
  foreach box $spots {
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set near {}
    foreach sample_row $sample_rows {
      lassign $sample_row y index xs
      set left [expr {$prune_reach - abs($y - $cy)}]
      if {$left < 0} {
        continue
      }
      foreach x $xs {
        if {abs($x - $cx) <= $left} {
          lappend near $index
          incr covered($index)
        }
        incr index
      }
    }
    lappend reached $near
  }

  set order {}
  for {set cluster 0} {$cluster < [llength $spots]} {incr cluster} {
    lappend order [list $cluster [llength [lindex $reached $cluster]]]
  }
  set order [lsort -integer -index 1 [lsort -integer -decreasing -index 0 $order]]
  set dropped {}
  foreach entry $order {
    set cluster [lindex $entry 0]
    set needed 0
    foreach index [lindex $reached $cluster] {
      if {$covered($index) < 2} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      lappend dropped $cluster
      foreach index [lindex $reached $cluster] {
        incr covered($index) -1
      }
    }
  }
  set kept {}
  for {set cluster 0} {$cluster < [llength $spots]} {incr cluster} {
    if {$cluster ni $dropped} {
      lappend kept [lindex $spots $cluster]
    }
  }
  puts [format "Spare cells: %d of %d clusters left out, each row point within %.1f um of another" \
    [llength $dropped] [llength $spots] [expr {double($prune_reach) / $dbu}]]
  set spots $kept
}

set clusters 0
set spare_area 0.0
foreach box $spots {
  lassign $box x y
  set clock_net [gated_clock $x $y]
  set region [fence_of $box]
  set name "spare_$clusters"
  incr clusters

  # Two rows of gates and ties, then one row for each flop
  set row_x [list $x $x]
  set low_net NULL
  set low_count $tie_fanout
  set tie_count 0
  set orient_of {}
  for {set r 0} {$r < 4} {incr r} {
    lappend orient_of [lindex [dict get $rows [expr {$y + $r * $row_height}]] 2]
  }
  set high_net [tie_net "${name}_high" $tiehi "${name}_tiehi" [lindex $row_x 1] [expr {$y + $row_height}] [lindex $orient_of 1]]
  lset row_x 1 [expr {[lindex $row_x 1] + [$tiehi getWidth]}]
  set flop_row 2
  foreach {function cell reset} $cluster_cells {
    set master [dict get $masters $cell]
    if {![string match *df* $cell]} {
      set r [expr {[lindex $row_x 0] <= [lindex $row_x 1] ? 0 : 1}]
      set inst_x [lindex $row_x $r]
      lset row_x $r [expr {$inst_x + [$master getWidth]}]
    } else {
      set r $flop_row
      incr flop_row
      set inst_x $x
    }
    set inst [odb::dbInst_create $block $master "${name}_$function"]
    $inst setOrient [lindex $orient_of $r]
    $inst setLocation $inst_x [expr {$y + $r * $row_height}]
    $inst setPlacementStatus PLACED
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
        continue
      }
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$reset eq "high" && [$mterm getName] eq "RESET_B"} {
        $iterm connect $high_net
        continue
      }
      if {$low_count == $tie_fanout} {
        set r [expr {[lindex $row_x 0] <= [lindex $row_x 1] ? 0 : 1}]
        set low_net [tie_net "${name}_low$tie_count" $tielo "${name}_tielo$tie_count" \
                       [lindex $row_x $r] [expr {$y + $r * $row_height}] [lindex $orient_of $r]]
        lset row_x $r [expr {[lindex $row_x $r] + [$tielo getWidth]}]
        incr tie_count
        set low_count 0
      }
      $iterm connect $low_net
      incr low_count
    }
  }
  if {$region ne ""} {
    set members [concat [lmap {function cell reset} $cluster_cells {set function}] tiehi]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
      lappend members tielo$tie
    }
    foreach member $members {
      [$block findRegion $region] addInst [$block findInst "${name}_$member"]
    }
  }
  set spare_area [expr {$spare_area + (double($tie_count) * [$tielo getWidth] + [$tiehi getWidth]) * $row_height / $dbu / $dbu}]
}
global_connect

# Repair, the tree builder and fill leave the spares and their ties alone
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "Spare cells: %d clusters of %d cells, %.0f um2, pitch %.1f um" \
  $clusters [expr {[llength $cluster_cells] / 3 + $ties_low + 1}] $spare_area [expr {double($pitch) / $dbu}]]
