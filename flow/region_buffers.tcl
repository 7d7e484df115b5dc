# Repair buffers inside a fenced path join its region: those between the DFE
# term's read ports and the term join the term, and those between a lane's
# read port and its first flops join the lane. The repairs place a buffer
# where its loads balance, and a read-port bit that also feeds the register
# read-back had its buffer pulled 100 um out of the term's region and back.

set block [ord::get_db_block]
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
        set changed 1
        break
      }
    }
  }
}
foreach region [$block getRegions] {
  if {[dict get $home $region] eq $region && [regexp {^(dfe_term|lane\d+)$} [$region getName]]} {
    set count [expr {[dict exists $joined [$region getName]] ? [dict get $joined [$region getName]] : 0}]
    puts "Region [$region getName]: $count repair buffers joined"
  }
}
