# Parasitics of every loaded net of the routed database, as the timer reads
# them back from a SPEF

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
read_spef $::env(CHECK_SPEF)

# Outputs that drive no load, or no net at all (the unused spares), carry no
# parasitics, and the timer lists them as unannotated
set unloaded 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr unloaded
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      incr unloaded
    }
  }
}
puts "parasitics: $unloaded drivers without a load"
report_parasitic_annotation -report_unannotated
