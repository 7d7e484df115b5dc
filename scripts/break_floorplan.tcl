# A bad floorplan for the negative test of the floorplan check: one soft-bit
# buffer moved 60 um into the central gap, one cell off its supply, the core
# Metal5 stripes of VSS gone, two VDD stripes out of place and one clock
# gate's test enable off scan_en, a spare cluster gone and a spare input
# left open

read_db $::env(BREAK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match *u_sb_buf3* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 60 * $dbu}] $y
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] 60 um west"
  }
}

foreach inst [$block getInsts] {
  set supply [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $supply ne "NULL"} {
    $supply disconnect
    puts "took [$inst getName] off VDD"
    break
  }
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc on_macro {x y} {
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal5"
        && max([$sbox getDX], [$sbox getDY]) >= 10 * $dbu
        && ![on_macro [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "took $removed core Metal5 stripes off VSS"

# Two VDD stripes out of place: one over the first VDD rail, one through
# the halo above u_sb_buf2
set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set rail_box {}
foreach sbox [$vdd_wire getWires] {
  if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal1"} {
    set rail_box $sbox
    break
  }
}
set centre [expr {([$rail_box yMin] + [$rail_box yMax]) / 2}]
odb::dbSBox_create $vdd_wire $metal5 [$rail_box xMin] [expr {$centre - $dbu}] \
  [expr {[$rail_box xMin] + 100 * $dbu}] [expr {$centre + $dbu}] STRIPE
puts "laid a VDD stripe over the rail at y [expr {$centre / double($dbu)}] um"

foreach inst [$block getInsts] {
  if {[string match *u_sb_buf2* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set y [expr {[$box yMax] + round($::env(MACRO_HALO) * $dbu / 2)}]
    odb::dbSBox_create $vdd_wire $metal5 [$box xMin] [expr {$y - $dbu}] [expr {[$box xMin] + 100 * $dbu}] [expr {$y + $dbu}] STRIPE
    puts "laid a VDD stripe in the halo above [$inst getName]"
  }
}
# A clock gate that scan_en no longer opens
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set pin [$inst findITerm SCE]
    puts "took [$inst getName]/SCE off [[$pin getNet] getName]"
    $pin disconnect
    break
  }
}

# The spare cluster with the most registers around it taken out, and one
# spare input off its tie
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
    dict lappend clusters $number $inst
  }
}
set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend registers [$inst getLocation]
  }
}
set busiest {}
set most -1
dict for {number members} $clusters {
  lassign [[lindex $members 0] getLocation] cx cy
  set around 0
  foreach location $registers {
    lassign $location x y
    incr around [expr {abs($x - $cx) + abs($y - $cy) < 30 * $dbu}]
  }
  if {$around > $most} {
    set most $around
    set busiest $number
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [dict get $clusters $busiest] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
puts "took out spare cluster $busiest, with $most registers within 30 um"
set number [lindex [dict keys $clusters] 0]
if {$number eq $busiest} {
  set number [lindex [dict keys $clusters] 1]
}
set spare [$block findInst "spare_${number}_nand2"]
$spare setDoNotTouch 0
set pin [$spare findITerm A]
puts "took spare_${number}_nand2/A off [[$pin getNet] getName]"
$pin disconnect

write_db $::env(BREAK_OUT)
