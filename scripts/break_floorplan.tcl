# A bad floorplan for the negative test of the floorplan check: one soft-bit
# buffer or macro moved 60 um into the central gap (with a soft blockage
# there and a third 512-word macro where the store has them), one cell off its supply, the core
# Metal5 stripes of VSS gone, two VDD stripes out of place and one clock
# gate's test enable off scan_en, a spare cluster gone and a spare input
# left open. A rectangle also gets a wider die, a hard blockage, an
# obstruction, a row taken out, a burst buffer moved east of the sample pins
# and two pins moved, and the first flop named in CHECK_SCAN_NAMED leaves its
# chain.

read_db $::env(BREAK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The upper east soft-bit buffer, or the east macro of a one-row store
set west NULL
set east NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *u_sb_pair0* [$inst getName]]} {
    set west $inst
  }
  if {[string match *u_sb_buf3* [$inst getName]] || [string match *u_sb_pair1* [$inst getName]]} {
    set east $inst
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 60 * $dbu}] $y
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] 60 um west"
  }
}

# A one-row store also gets a soft blockage over the gap and a third macro of
# its kind at the core's centre
if {$west ne "NULL"} {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
  puts "laid a soft blockage over the gap between the soft-bit macros"

  set core [$block getCoreArea]
  set extra [odb::dbInst_create $block [$east getMaster] extra_softbit]
  $extra setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $extra setPlacementStatus FIRM
  puts "added [$extra getName] at the core's centre"
}

# A rectangle's first burst buffer moved east of the sample pins, before the
# stripes below are chosen by the macros they lie on
if {![info exists ::env(NOTCH_X)]} {
  foreach inst [$block getInsts] {
    if {[string match *u_burst_buf0* [$inst getName]] && [[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 1000 * $dbu}] $y
      $inst setPlacementStatus FIRM
      puts "moved [$inst getName] 1000 um east"
    }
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

# Rectangle
if {![info exists ::env(NOTCH_X)]} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  $block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * $dbu}] [$die yMax]]
  puts "made the die 10 um wider"

  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set box [list [expr {$centre_x - 10 * $dbu}] [expr {$centre_y - 10 * $dbu}] \
    [expr {$centre_x + 10 * $dbu}] [expr {$centre_y + 10 * $dbu}]]
  odb::dbBlockage_create $block {*}$box
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal3] {*}$box
  puts "laid a hard blockage and a Metal3 obstruction at the core's centre"

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $centre_y && [$row_box yMax] > $centre_y} {
      puts "took out row [$row getName]"
      odb::dbRow_destroy $row
      break
    }
  }

  # Pins moved by a new pin of the same size and layer
  proc move_pin {name dx dy} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [lindex [$bterm getBPins] 0]
    set box [lindex [$old getBoxes] 0]
    set layer [$box getTechLayer]
    set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    odb::dbBPin_destroy $old
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$corners
    $pin setPlacementStatus PLACED
  }
  move_pin smp_valid 0 [expr {-20 * $dbu}]
  puts "moved smp_valid 20 um south, off the north edge"
  set sample_x0 {}
  foreach bterm [$block getBTerms] {
    if {[string match smp_* [$bterm getName]]} {
      set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
      set sample_x0 [expr {$sample_x0 eq "" ? $x : min($sample_x0, $x)}]
    }
  }
  move_pin irq [expr {$sample_x0 - 20 * $dbu - [[[lindex [[$block findBTerm irq] getBPins] 0] getBBox] xMin]}] 0
  puts "moved irq along the north edge to 20 um west of the sample port"
}

# First named flop out of its chain: the next scan input takes its scan
# input's net
if {[info exists ::env(CHECK_SCAN_NAMED)] && [string trim $::env(CHECK_SCAN_NAMED)] ne ""} {
  set pattern [lindex [regexp -all -inline {\S+} $::env(CHECK_SCAN_NAMED)] 0]
  set flop NULL
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
        && ([string match $pattern $name] || [string match $pattern [string map {\\ {}} $name]])} {
      set flop $inst
      break
    }
  }
  if {$flop eq "NULL"} {
    puts "no scan flop matches $pattern"
  } else {
    set scan_in [[$flop findITerm SCD] getNet]
    set moved 0
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect $scan_in
        incr moved
      }
    }
    [$flop findITerm SCD] disconnect
    puts "took [$flop getName] out of its scan chain, $moved scan inputs moved onto [$scan_in getName]"
  }
}

write_db $::env(BREAK_OUT)
