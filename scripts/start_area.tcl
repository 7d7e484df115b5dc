# Cell and macro area of a layout, for the utilisation check, or with
# AREA_ONLY the area of the cells whose names match it

read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] areas.tcl]
set out [open $::env(AREA_OUT) w]
if {[info exists ::env(AREA_ONLY)]} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $::env(AREA_ONLY) [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts $out [format "%.1f 0.0 %s" $area [file tail $::env(AREA_ODB)]]
} else {
  lassign [layout_areas $block] cell_area fill_area macro_area
  puts $out [format "%.1f %.1f %s" [expr {$cell_area + $fill_area}] $macro_area [file tail $::env(AREA_ODB)]]
}
close $out
