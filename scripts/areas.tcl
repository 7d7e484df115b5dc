# Cell, fill and macro area of a layout, in um2
proc layout_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set fill 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore] && [$master getType] eq "CORE_SPACER"} {
      set fill [expr {$fill + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $fill $macros
}
