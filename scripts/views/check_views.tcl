# Read-back of the hand-off views in OpenROAD

set failed 0
proc result {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failed
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Ports of the final netlist
set netlist [open $::env(VIEWS_NETLIST)]
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
    break
  }
}
close $netlist
set ports [lsort $ports]
puts "netlist: [llength $ports] ports"

# Die of the routed layout
set def [open $::env(VIEWS_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    break
  }
}
close $def

# LEF abstract
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_CELL_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster $::env(VIEWS_TOP)]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
result lef.size [expr {$width == $x1 - $x0 && $height == $y1 - $y0}] \
  "SIZE [expr {$width / double($dbu)}] by [expr {$height / double($dbu)}] um, die [expr {($x1 - $x0) / double($dbu)}] by [expr {($y1 - $y0) / double($dbu)}] um"

# A rectangle's notch is an empty box at its northeast corner
if {[info exists ::env(NOTCH_X)]} {
  set notch [list [expr {round($::env(NOTCH_X) * $dbu)}] [expr {round($::env(NOTCH_Y) * $dbu)}] $width $height]
  set shape L
} else {
  set notch [list $width $height $width $height]
  set shape rectangle
}
set l_area [expr {double($width) * $height - double($width - [lindex $notch 0]) * ($height - [lindex $notch 1])}]

set in_notch {}
set layer_area {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict set layer_area $layer [expr {[dict exists $layer_area $layer] ? [dict get $layer_area $layer] : 0.0}]
  dict set layer_area $layer [expr {[dict get $layer_area $layer] + double([$box getDX]) * [$box getDY]}]
  if {[overlap [box_of $box] $notch]} {
    lappend in_notch "OBS $layer"
  }
}

set lef_ports {}
set supply {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set supply $name $type
  } else {
    lappend lef_ports $name
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {$type in {POWER GROUND}} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
      if {[overlap [box_of $box] $notch]} {
        lappend in_notch "pin $name"
      }
    }
  }
}

if {$shape eq "L"} {
  result lef.notch [expr {[llength $in_notch] == 0}] \
    "[llength $in_notch] obstructions or pin shapes in the notch [lrange [lsort -unique $in_notch] 0 4]"
}
result lef.outline [expr {[dict exists $layer_area OVERLAP] && abs([dict get $layer_area OVERLAP] - $l_area) < 1.0}] \
  "OVERLAP covers [expr {[dict exists $layer_area OVERLAP] ? [dict get $layer_area OVERLAP] / $dbu / $dbu : 0}] um2, the $shape [expr {$l_area / $dbu / $dbu}] um2"
set open_layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $layer_area $layer] || abs([dict get $layer_area $layer] - $l_area) >= 1.0} {
    lappend open_layers $layer
  }
}
result lef.obstructions [expr {[llength $open_layers] == 0 && ![dict exists $layer_area TopMetal2]}] \
  "layers not covered over the $shape: {$open_layers}, obstruction on TopMetal2: [dict exists $layer_area TopMetal2]"
set lef_ports [lsort $lef_ports]
result lef.pins [expr {[llength $ports] > 0 && $lef_ports eq $ports}] \
  "[llength $lef_ports] signal pins against [llength $ports] ports"
result lef.supplies [expr {[dict exists $supply VDD] && [dict exists $supply VSS] && [lsort -unique $supply_layers] eq "TopMetal1"}] \
  "supply pins [dict keys $supply] on [lsort -unique $supply_layers]"

# Liberty models: pins, clock-to-output and clock insertion at each corner
proc liberty_times {file} {
  set in [open $file]
  set pin ""
  set type ""
  set early 0
  set times {}
  while {[gets $in line] >= 0} {
    regexp {timing_type : (\w+)} $line -> type
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set early 0
    } elseif {[regexp {sdf_cond} $line]} {
      set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
      gets $in values
      if {![regexp {values\("\s*([-0-9.eE+]+)} $values -> first]} {
        error "$file: no table after $line"
      }
      if {$type in {rising_edge falling_edge} && !$early} {
        set key [list $pin output]
      } elseif {$type in {max_clock_tree_path min_clock_tree_path} && $table eq "cell_rise"} {
        set key [list $pin $type]
      } else {
        continue
      }
      dict set times $key [expr {[dict exists $times $key] ? max([dict get $times $key], $first) : $first}]
    }
  }
  close $in
  return $times
}

set previous ""
foreach {corner file} $::env(VIEWS_LIBERTY) {
  read_liberty $file
  # Buses come with their bits, and only the bits are counted
  set names [lmap pin [get_lib_pins $::env(VIEWS_TOP)_$corner/$::env(VIEWS_TOP)/*] {get_name $pin}]
  set lib_ports {}
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend lib_ports $name
    }
  }
  set lib_ports [lsort $lib_ports]
  result liberty.$corner.pins [expr {$lib_ports eq $ports}] "[llength $lib_ports] pins against [llength $ports] ports"
  set times($corner) [liberty_times $file]
  foreach clock {clk_core clk_fab} {
    set low [dict get $times($corner) [list $clock min_clock_tree_path]]
    set high [dict get $times($corner) [list $clock max_clock_tree_path]]
    puts [format "insertion %s %s: %.3f to %.3f ns" $corner $clock $low $high]
  }
  if {$previous ne ""} {
    set slower {}
    set outputs 0
    dict for {key time} $times($corner) {
      if {[lindex $key 1] ne "output"} {
        continue
      }
      incr outputs
      if {![dict exists $times($previous) $key] || $time >= [dict get $times($previous) $key]} {
        lappend slower [lindex $key 0]
      }
    }
    result liberty.$corner.faster [expr {$outputs > 0 && [llength $slower] == 0}] \
      "$outputs clock-to-output arcs, [llength $slower] of them not shorter than at $previous [lrange $slower 0 4]"
  }
  set previous $corner
}
foreach pin {sb_rd_data[0] reg_rdata[0] st_busy irq} {
  puts -nonewline "clock-to-output $pin:"
  foreach {corner file} $::env(VIEWS_LIBERTY) {
    puts -nonewline [format " %s %.3f ns" $corner [dict get $times($corner) [list $pin output]]]
  }
  puts ""
}

# Supply join: a scratch chip with the assumed TopMetal2 straps across the block
set chip [open $::env(VIEWS_WORK)/chip.v w]
puts $chip "module chip ();\n  $::env(VIEWS_TOP) u_block ();\nendmodule"
close $chip
read_verilog $::env(VIEWS_WORK)/chip.v
link_design chip
set die_um [list 0 0 [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
initialize_floorplan -die_area $die_um -core_area $die_um -site $::env(VIEWS_SITE)
place_inst -name u_block -location {0 0} -status FIRM
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip -starts_with POWER
add_pdn_stripe -grid chip -layer TopMetal2 {*}$::env(VIEWS_STRAPS)
define_pdn_grid -macro -instances u_block -name block -starts_with POWER -halo 0
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
foreach name {VDD VSS} {
  set vias {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set stripes 0
  set bare 0
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      incr stripes
      set joined 0
      foreach via $vias {
        lassign $via x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          incr joined
        }
      }
      incr bare [expr {$joined == 0}]
    }
  }
  result join.$name [expr {$stripes > 0 && $bare == 0}] "[llength $vias] vias from TopMetal2, $stripes pin stripes, $bare of them not joined"
}

puts "views-check: $failed failed"
exit [expr {$failed > 0}]
