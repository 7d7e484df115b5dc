# Repair buffers between the DFE term's read ports and the term join the
# term's region. The repairs place a buffer where its loads balance, and a
# read-port bit that also feeds the register read-back had its buffer pulled
# 100 um out of the region and back.

set block [ord::get_db_block]
set term_region [$block findRegion dfe_term]
if {$term_region eq "NULL"} {
  error "region dfe_term not found"
}
set ports_region [$block findRegion dfe_ports]

set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set fed 0
    set feeds 0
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
        if {[$iterm isInputSignal] && [$other isOutputSignal] && ($region eq $term_region || $region eq $ports_region)} {
          set fed 1
        }
        if {[$iterm isOutputSignal] && [$other isInputSignal] && $region eq $term_region} {
          set feeds 1
        }
      }
    }
    if {$fed && $feeds} {
      $term_region addInst $inst
      incr joined
      set changed 1
    }
  }
}
puts "Region dfe_term: $joined repair buffers joined"
