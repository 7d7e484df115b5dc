# Block pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
if {[info exists ::env(NOTCH_X)]} {
  set notch_x $::env(NOTCH_X)
  set notch_y $::env(NOTCH_Y)
}

# Pins go in name order from a start point along a direction. A pin on the
# notch edge lies wholly on the L side of that edge, because the notch is an
# obstruction on every layer.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

proc place_pin_row {patterns layer x y dx dy {on_notch 0}} {
  foreach port [port_names $patterns] {
    if {!$on_notch} {
      place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    } elseif {$dy == 0} {
      place_pin -pin_name $port -layer $layer -pin_size {0.20 1.00} \
        -location [list $x [expr {$y - 0.50}]]
    } else {
      place_pin -pin_name $port -layer $layer -pin_size {1.00 0.20} \
        -location [list [expr {$x - 0.50}] $y]
    }
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

if {[info exists ::env(NOTCH_X)]} {
  # Sample port on the notch's west edge, just above the inner corner
  place_pin_row {smp_valid smp_start smp_ts* smp_bnum* smp_i* smp_q*} Metal3 \
    $notch_x [expr {$notch_y + 4.20}] 0.0 2.52 1

  # Core clock, its reset and the status outputs on the notch's south edge
  place_pin_row {clk_core rst_core_n st_* irq} Metal2 \
    [expr {$notch_x + 4.80}] $notch_y 2.40 0.0 1
} else {
  # Rectangle: the sample port on the north edge just east of the burst
  # buffers, which stand at the west end of that edge, and the core clock,
  # its reset and the status outputs after it
  set burst [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
  set burst_width [expr {[$burst getWidth] / double($dbu)}]
  set sample_x [expr {round(($core_x0 + 2 * $burst_width + 2 * $::env(MACRO_HALO) + 12.0) / 0.48) * 0.48}]
  place_pin_row {smp_valid smp_start smp_ts* smp_bnum* smp_i* smp_q*} Metal2 \
    $sample_x $die_y1 2.40 0.0
  place_pin_row {clk_core rst_core_n st_* irq} Metal2 \
    [expr {$sample_x + 31 * 2.40}] $die_y1 2.40 0.0
}

# Fabric side on the south edge, in the gap between the soft-bit columns
set softbit_width 0.0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set softbit_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  }
}
set edge [expr {[info exists ::env(SOFTBIT_EDGE)] ? $::env(SOFTBIT_EDGE) : $::env(MACRO_HALO)}]
set gap_x0 [expr {$core_x0 + $edge + $softbit_width}]
set gap_x1 [expr {$core_x1 - $edge - $softbit_width}]
set gap_middle [expr {round(($gap_x0 + $gap_x1) / 2.0 / 0.48) * 0.48}]
set south {reg_* clk_fab rst_fab_n sb_*}
set pitch 1.44
set start [expr {$gap_middle - ([llength [port_names $south]] / 2) * $pitch}]
place_pin_row $south Metal2 $start 0.0 $pitch 0.0

# Scan on the west edge, halfway up
place_pin_row {scan_en scan_mode scan_in* scan_out*} Metal3 \
  0.0 [expr {round($die_y1 / 2.0 / 0.42) * 0.42}] 0.0 2.52
