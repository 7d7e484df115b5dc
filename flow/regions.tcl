# Placement regions: the DFE term with its tap file read ports, and the
# sample port's registers at their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set halo $::env(MACRO_HALO)
set density $::env(PLACE_DENSITY)

proc area_of {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# A region keeps every other cell out of its box
proc fence {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "Region %s: (%.1f, %.1f) to (%.1f, %.1f), %d instances, %.0f um2" \
    $name {*}$box [llength $members] [area_of $members]]
}

proc square {x y side} {
  set half [expr {$side / 2.0}]
  list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

# Free span of the west arm, between the soft-bit block's halo and the
# burst buffers' halo
set arm_y0 $core_y0
set arm_y1 $core_y1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch -glob -- [[$inst getMaster] getName] {
    RM_IHPSG13_2P_* {set arm_y0 [expr {max($arm_y0, [$box yMax] / double($dbu) + $halo)}]}
    RM_IHPSG13_1P_* {set arm_y1 [expr {min($arm_y1, [$box yMin] / double($dbu) - $halo)}]}
  }
}

# DFE read ports: the last two of the tap file, 20 flops each
set tap_width 20
set read_flops {}
foreach inst [$block getInsts] {
  if {[string match *u_tap_rf.rd_data* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend read_flops $inst
  }
}
set ports [expr {[llength $read_flops] / $tap_width}]
if {$ports < 3 || [llength $read_flops] % $tap_width} {
  error "expected whole read ports of $tap_width flops, found [llength $read_flops] flops"
}
# A read flop's port, from rd_data[port][bit] or the flat rd_data[port * width + bit]
proc port_of {inst tap_width} {
  set bits [regexp -all -inline {\d+} [lindex [split [$inst getName] .] end]]
  expr {[llength $bits] >= 2 ? [lindex $bits 0] : [lindex $bits 0] / $tap_width}
}

set dfe_ports {}
foreach inst $read_flops {
  if {[port_of $inst $tap_width] >= $ports - 2} {
    lappend dfe_ports $inst
  }
}

# DFE term, but for the terms of the previous step (h_prev) and T[1] (t1),
# which feed only the merge and are left to the placer
set term {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *u_dfe_term.* $name] && ![string match *u_dfe_term.h_prev* $name]
      && ![string match *u_dfe_term.t1* $name]} {
    lappend term $inst
  }
}

# The term's own logic joins it: every cell whose outputs go only to the
# term, taken back from its registers
proc only_loads {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && ![dict exists $members [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

# Cells whose outputs go only to the members, taken back from the members
# through logic until a flop, a macro or a tie cell; returns the members with
# those cells appended
proc join_feeding_logic {start} {
  set members [dict create]
  foreach inst $start {
    dict set members $inst 1
  }
  set joined $start
  set front $start
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set cell [$driver getInst]
          set master [[$cell getMaster] getName]
          if {[dict exists $members $cell] || [[$cell getMaster] isBlock] || [string match sg13g2_sdf* $master]
              || [string match sg13g2_tie* $master] || ![only_loads $cell $members]} {
            continue
          }
          dict set members $cell 1
          lappend joined $cell
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return $joined
}

set term [join_feeding_logic $term]

# Two squares on one centre, on the west edge halfway up the free span: the
# read-port flops in a small one at the placement density, the term in a
# large one around it. A read-port flop and a first flop of the term then lie
# at most the sum of the two sides apart in x plus y, which is held 10 um
# under the wire limit.
set port_side [expr {ceil(sqrt([area_of $dfe_ports] / $density))}]
set term_side [expr {$::env(TAP_WIRE_LIMIT) - $port_side - 10.0}]
set centre_x [expr {$core_x0 + $term_side / 2}]
set centre_y [expr {($arm_y0 + $arm_y1) / 2}]
fence dfe_term [square $centre_x $centre_y $term_side] $term
fence dfe_ports [square $centre_x $centre_y $port_side] $dfe_ports

# Each lane's read port and the first flops it feeds. Left free, placement
# drew the lanes' difference registers down to the branch metrics, up to
# 527 um of wire from their read ports. A lane's read-port flops, its first
# flops and the logic between them get a square of their own at the placement
# density, east of the term, the lanes stacked about the term's centre line.
# As for the term, the read-port flops sit in a small square at its centre:
# in the corner of a lane's square a read-port flop was 107 um from the first
# gate of its carry chain, which then took 355 um of wire to its first flop.
proc lane_first_flops {read_flops lane_name} {
  set reached [dict create]
  set front $read_flops
  for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set cell [$load getInst]
          set master [$cell getMaster]
          if {[$load isOutputSignal] || [$master isBlock] || [dict exists $reached $cell]} {
            continue
          }
          if {[string match sg13g2_sdf* [$master getName]]} {
            if {[string first $lane_name [string map {\\ {}} [$cell getName]]] >= 0} {
              dict set reached $cell 1
            }
          } else {
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $reached]
}

set n_lanes [expr {$ports - 2}]
set lane_side 0
for {set port 0} {$port < $n_lanes} {incr port} {
  set lane_ports($port) {}
  foreach inst $read_flops {
    if {[port_of $inst $tap_width] == $port} {
      lappend lane_ports($port) $inst
    }
  }
  set lane_first [lane_first_flops $lane_ports($port) "g_lane\[$port\]."]
  set lane($port) [lrange [join_feeding_logic [concat $lane_ports($port) $lane_first]] $tap_width end]
  set lane_side [expr {max($lane_side, ceil(sqrt([area_of [concat $lane_ports($port) $lane($port)]] / $density)))}]
}
if {2 * $lane_side > $::env(TAP_WIRE_LIMIT) - 10.0} {
  error "a lane's first stage needs a square of $lane_side um"
}
for {set port 0} {$port < $n_lanes} {incr port} {
  set lane_x [expr {$core_x0 + $term_side + $lane_side / 2}]
  set lane_y [expr {$centre_y + ($port - ($n_lanes - 1) / 2.0) * $lane_side}]
  set port_side [expr {ceil(sqrt([area_of $lane_ports($port)] / $density))}]
  fence lane$port [square $lane_x $lane_y $lane_side] $lane($port)
  fence lane${port}_port [square $lane_x $lane_y $port_side] $lane_ports($port)
}

# Sample port registers, each fed straight from its pin on the notch's west
# edge, or on a rectangle's north edge. With the DFE term fenced alone,
# placement put them up to 500 um north of their pins against the notch, and
# the port nets overflowed global routing along its edge.
set sample_flops {}
set pin_y {}
set pin_x {}
foreach bterm [$block getBTerms] {
  if {![string match smp_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend sample_flops [$iterm getInst]
    }
  }
}

# The box stands 10 um back from the notch, which leaves a strip for the
# port buffers that placement adds, because the region keeps them out
set sample_side [expr {ceil(sqrt([area_of $sample_flops] / $density))}]
if {[info exists ::env(NOTCH_X)]} {
  set sample_x1 [expr {$::env(NOTCH_X) - 10.0}]
  set sample_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
  fence sample_port [list [expr {$sample_x1 - $sample_side}] [expr {$sample_y - $sample_side / 2}] \
    $sample_x1 [expr {$sample_y + $sample_side / 2}]] $sample_flops
} else {
  # Rectangle: the pins are on the north edge, and the box stands 10 um
  # below the core's north edge, centred on them
  set sample_y1 [expr {$core_y1 - 10.0}]
  set sample_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
  fence sample_port [list [expr {$sample_x - $sample_side / 2}] [expr {$sample_y1 - $sample_side}] \
    [expr {$sample_x + $sample_side / 2}] $sample_y1] $sample_flops
}
