# L outline: the northeast notch holds no rows, cells, wires or grid. A
# rectangle, which has no NOTCH_X, keeps its rows whole.

if {[info exists ::env(NOTCH_X)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch_x [expr {round($::env(NOTCH_X) * $dbu)}]
  set notch_y [expr {round($::env(NOTCH_Y) * $dbu)}]
  set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]

  # Rows stop short of the notch by a small clearance, so that no rail, well or
  # cell reaches into it: a rail is centred on its row's edge, and the cells'
  # wells stand out beyond their outlines
  set clearance [expr {round($::env(NOTCH_CLEARANCE) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_y - $clearance || [$box xMax] <= $notch_x - $clearance} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    odb::dbRow_destroy $row
    set sites [expr {($notch_x - $clearance - $x) / [$site getWidth]}]
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
  }

  # Hard placement blockage and routing obstructions on every layer
  odb::dbBlockage_create $block {*}$notch
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer {*}$notch
    }
  }
}

source [file join [file dirname [info script]] scan_swap.tcl]
