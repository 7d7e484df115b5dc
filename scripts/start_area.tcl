# Cell and macro area of a layout, for the utilisation check

read_db $::env(AREA_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] areas.tcl]
lassign [layout_areas $block] cell_area fill_area macro_area
set cell_area [expr {$cell_area + $fill_area}]
set out [open $::env(AREA_OUT) w]
puts $out [format "%.1f %.1f %s" $cell_area $macro_area [file tail $::env(AREA_ODB)]]
close $out
