# Picture of a layout: openroad reads the LEFs and a DEF and writes a PNG

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 1.5 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)

# A second picture, *_units.png, drawn from the database with the trellis
# units in colour. The viewer's highlights need the GUI, which the batch run
# does not start.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale [expr {1.5 * $dbu}]
set width [expr {int(ceil([$die dx] / $scale))}]
set height [expr {int(ceil([$die dy] / $scale))}]

# Palette: background, rows, other cells, macros, tap file, DFE read ports,
# DFE term, lanes, merge, region outlines
set palette {
  255 255 255
  232 232 232
  176 176 176
  96 96 96
  40 90 220
  230 120 0
  220 30 30
  30 160 60
  150 60 190
  0 0 0
}
set pixels [lrepeat $height [lrepeat $width 0]]

proc paint {box color} {
  lassign $box x0 y0 x1 y1
  set i0 [expr {max(0, int($x0 / $::scale))}]
  set i1 [expr {min($::width - 1, max($i0, int(($x1 - 1) / $::scale)))}]
  set j0 [expr {max(0, int($y0 / $::scale))}]
  set j1 [expr {min($::height - 1, max($j0, int(($y1 - 1) / $::scale)))}]
  for {set j $j0} {$j <= $j1} {incr j} {
    set row [expr {$::height - 1 - $j}]
    for {set i $i0} {$i <= $i1} {incr i} {
      lset ::pixels $row $i $color
    }
  }
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach row [$block getRows] {
  paint [box_of [$row getBBox]] 1
}

# Cells, the units over the others
set units {
  *u_tap_rf.* 4
  *u_dfe_term.* 6
  *g_lane* 7
  *u_acs_merge.* 8
}
set read_flops {}
set coloured {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set color 2
  foreach {pattern unit} $units {
    if {[string match $pattern $name]} {
      set color $unit
      break
    }
  }
  if {[string match *u_tap_rf.rd_data* $name] && [string match sg13g2_sdf* [$master getName]]} {
    lappend read_flops $inst
  }
  if {$color == 2} {
    paint [box_of [$inst getBBox]] $color
  } else {
    lappend coloured $inst $color
  }
}
foreach {inst color} $coloured {
  paint [box_of [$inst getBBox]] $color
}

# Read-port flops of the DFE term, the last two ports of 20 bits, drawn
# 2 um larger so that they stand out
set ports [expr {[llength $read_flops] / 20}]
set grow [expr {round(2 * $dbu)}]
foreach inst $read_flops {
  set bits [regexp -all -inline {\d+} [lindex [split [$inst getName] .] end]]
  set port [expr {[llength $bits] >= 2 ? [lindex $bits 0] : [lindex $bits 0] / 20}]
  if {$port >= $ports - 2} {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    paint [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]] 5
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    paint [box_of [$inst getBBox]] 3
  }
}

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lassign [box_of $box] x0 y0 x1 y1
    paint [list $x0 $y0 $x1 [expr {$y0 + $grow}]] 9
    paint [list $x0 [expr {$y1 - $grow}] $x1 $y1] 9
    paint [list $x0 $y0 [expr {$x0 + $grow}] $y1] 9
    paint [list [expr {$x1 - $grow}] $y0 $x1 $y1] 9
  }
}

# Indexed-colour PNG, one filter byte before each row
proc chunk {type data} {
  set body $type$data
  binary format Ia*I [string length $data] $body [zlib crc32 $body]
}

proc write_png {path} {
  set raw {}
  foreach row $::pixels {
    append raw [binary format cc* 0 $row]
  }
  set png [binary format H* 89504e470d0a1a0a]
  append png [chunk IHDR [binary format IIccccc $::width $::height 8 3 0 0 0]]
  append png [chunk PLTE [binary format c* $::palette]]
  append png [chunk IDAT [zlib compress $raw 9]]
  append png [chunk IEND {}]
  set out [open $path wb]
  puts -nonewline $out $png
  close $out
  puts "picture: $path"
}

write_png [file rootname $::env(PICTURE_PNG)]_units.png

# A third picture, *_congestion.png, from a global-route congestion report:
# the gcells over their capacity by one track in orange and by more in red,
# over the cells and macros
if {[info exists ::env(PICTURE_CONGESTION)]} {
  lappend palette 250 160 0 220 0 0
  set pixels [lrepeat $height [lrepeat $width 0]]
  foreach row [$block getRows] {
    paint [box_of [$row getBBox]] 1
  }
  foreach inst [$block getInsts] {
    paint [box_of [$inst getBBox]] [expr {[[$inst getMaster] isBlock] ? 3 : 2}]
  }
  set report [open $::env(PICTURE_CONGESTION)]
  set over 0
  set gcells 0
  while {[gets $report line] >= 0} {
    regexp {congestion:(\d+)} $line -> over
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      paint [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] [expr {$over > 1 ? 11 : 10}]
      incr gcells
    }
  }
  close $report
  puts "congestion: $gcells gcells over capacity"
  write_png [file rootname $::env(PICTURE_PNG)]_congestion.png
}
