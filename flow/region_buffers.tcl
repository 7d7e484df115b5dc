# Repair buffers inside a fenced path join its region: those between the DFE
# term's read ports and the term join the term, and those between a lane's
# read port and its first flops join the lane. The repairs place a buffer
# where its loads balance, and a read-port bit that also feeds the register
# read-back had its buffer pulled 100 um out of the term's region and back.

set block [ord::get_db_block]

# A buffer that stands outside its new fence would be legalized onto the
# fence's nearest edge, which can be the far side from the logic it feeds
# (the compact derivative's lane 0 read port ran 92 um east and 108 um back
# west that way). It moves to the median of its driver and loads instead,
# inside the fence.
proc place_in_fence {inst region} {
  set box [lindex [$region getBoundaries] 0]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  if {$x >= [$box xMin] && $y >= [$box yMin] && $x + $width <= [$box xMax] && $y + $height <= [$box yMax]} {
    return 0
  }

  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set other_box [[$other getInst] getBBox]
        lappend xs [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
        lappend ys [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set middle [expr {[llength $xs] / 2}]
  set x [expr {[lindex [lsort -integer $xs] $middle] - $width / 2}]
  set y [expr {[lindex [lsort -integer $ys] $middle] - $height / 2}]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
  $inst setLocation $x $y
  return 1
}

set home [dict create]
foreach region [$block getRegions] {
  dict set home $region $region
}
set term_region [$block findRegion dfe_term]
set ports_region [$block findRegion dfe_ports]
if {$term_region eq "NULL" || $ports_region eq "NULL"} {
  error "regions dfe_term and dfe_ports not found"
}
dict set home $ports_region $term_region
foreach region [$block getRegions] {
  if {[regexp {^(lane\d+)_port$} [$region getName] -> lane]} {
    dict set home $region [$block findRegion $lane]
  }
}

set joined [dict create]
set moved [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set fed {}
    set feeds {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set region [[$other getInst] getRegion]
        if {$region eq "NULL" || [$other getInst] eq $inst} {
          continue
        }
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          lappend fed [dict get $home $region]
        }
        if {[$iterm isOutputSignal] && [$other isInputSignal]} {
          lappend feeds $region
        }
      }
    }
    foreach region $feeds {
      if {[lsearch -exact $fed $region] >= 0 && [dict exists $home $region] && [dict get $home $region] eq $region} {
        $region addInst $inst
        dict incr joined [$region getName]
        dict incr moved [$region getName] [place_in_fence $inst $region]
        set changed 1
        break
      }
    }
  }
}
foreach region [$block getRegions] {
  if {[dict get $home $region] eq $region && [regexp {^(dfe_term|lane\d+)$} [$region getName]]} {
    set count [expr {[dict exists $joined [$region getName]] ? [dict get $joined [$region getName]] : 0}]
    set count_moved [expr {[dict exists $moved [$region getName]] ? [dict get $moved [$region getName]] : 0}]
    puts "Region [$region getName]: $count repair buffers joined, $count_moved of them placed at their pins"
  }
}
