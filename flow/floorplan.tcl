# L outline: the northeast notch holds no rows, cells, wires or grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {round($::env(NOTCH_X) * $dbu)}]
set notch_y [expr {round($::env(NOTCH_Y) * $dbu)}]
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]

# The keep-out stands back from the row ends by a small clearance, so that
# the rail on the top edge of the last row below the notch stays whole
set clearance [expr {round($::env(NOTCH_CLEARANCE) * $dbu)}]
set keepout [list [expr {$notch_x + $clearance}] [expr {$notch_y + $clearance}] [$die xMax] [$die yMax]]

# Rows end at the notch
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  odb::dbRow_destroy $row
  set sites [expr {($notch_x - $x) / [$site getWidth]}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Hard placement blockage and routing obstructions on every layer
odb::dbBlockage_create $block {*}$keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

source [file join [file dirname [info script]] scan_swap.tcl]
