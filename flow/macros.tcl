# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set halo $::env(MACRO_HALO)
set channel $::env(SOFTBIT_CHANNEL)

proc macro_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Macro edges on the site grid, rounded away from the halo they keep
proc grid_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc grid_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Soft-bit macros on the south edge. The columns keep a halo from the core's
# west and east edges, or SOFTBIT_EDGE.
set pair RM_IHPSG13_2P_512x32_c2_bm_bist
set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pair} {
    lappend pairs $inst
  }
}
set edge [expr {[info exists ::env(SOFTBIT_EDGE)] ? $::env(SOFTBIT_EDGE) : $halo}]

if {[llength $pairs] > 0} {
  # Two 512-word macros of two timeslots each, side by side and mirrored so
  # that their pins face the logic, with the fabric side in the gap between
  set sb0 [macro_of $pair *u_sb_pair0*]
  set sb1 [macro_of $pair *u_sb_pair1*]
  lassign [size_of $sb0] sb_width sb_height
  set west_x [grid_up [expr {$core_x0 + $edge}] 0.48]
  set east_x [grid_down [expr {$core_x1 - $edge - $sb_width}] 0.48]

  place_macro -macro_name [$sb0 getName] -location [list $west_x $core_y0] -orientation MX -exact
  place_macro -macro_name [$sb1 getName] -location [list $east_x $core_y0] -orientation MX -exact
  set softbit_macros [list $sb0 $sb1]
} else {
  # A 2 x 2 block of 256-word buffers. The lower row is mirrored so that both
  # rows have their pins on the channel between them.
  set softbit RM_IHPSG13_2P_256x32_c2_bm_bist
  set sb0 [macro_of $softbit *u_sb_buf0*]
  set sb1 [macro_of $softbit *u_sb_buf1*]
  set sb2 [macro_of $softbit *u_sb_buf2*]
  set sb3 [macro_of $softbit *u_sb_buf3*]
  lassign [size_of $sb0] sb_width sb_height

  set west_x [grid_up [expr {$core_x0 + $edge}] 0.48]
  set east_x [grid_down [expr {$core_x1 - $edge - $sb_width}] 0.48]
  set lower_y $core_y0
  set upper_y [expr {$core_y0 + [grid_up [expr {$sb_height + $channel}] 3.78]}]

  place_macro -macro_name [$sb0 getName] -location [list $west_x $lower_y] -orientation MX -exact
  place_macro -macro_name [$sb1 getName] -location [list $east_x $lower_y] -orientation MX -exact
  place_macro -macro_name [$sb2 getName] -location [list $west_x $upper_y] -orientation R0 -exact
  place_macro -macro_name [$sb3 getName] -location [list $east_x $upper_y] -orientation R0 -exact
  set softbit_macros [list $sb0 $sb1 $sb2 $sb3]

  # Soft blockages over the two channels between the soft-bit rows, so that
  # global placement leaves them to the macro pins' wires and repair buffers
  foreach x [list $west_x $east_x] {
    set box [list $x [expr {$lower_y + $sb_height}] [expr {$x + $sb_width}] $upper_y]
    set blockage [odb::dbBlockage_create $block {*}[lmap v $box {expr {round($v * $dbu)}}]]
    $blockage setSoft
  }
}

# Burst buffers side by side on the north edge of the west arm, pins south
set burst RM_IHPSG13_1P_256x32_c2_bm_bist
set bb0 [macro_of $burst *u_burst_buf0*]
set bb1 [macro_of $burst *u_burst_buf1*]
lassign [size_of $bb0] bb_width bb_height
set north_y [expr {$core_y1 - $bb_height}]

place_macro -macro_name [$bb0 getName] -location [list $core_x0 $north_y] -orientation R0 -exact
place_macro -macro_name [$bb1 getName] \
  -location [list [grid_up [expr {$core_x0 + $bb_width + $halo}] 0.48] $north_y] -orientation R0 -exact

foreach inst [list {*}$softbit_macros $bb0 $bb1] {
  $inst setPlacementStatus FIRM
}

source [file join [file dirname [info script]] regions.tcl]
