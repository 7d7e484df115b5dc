# Cell and macro area of a layout, for the utilisation check

read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set out [open $::env(AREA_OUT) w]
puts $out [format "%.1f %.1f %s" $cell_area $macro_area [file tail $::env(AREA_ODB)]]
close $out
