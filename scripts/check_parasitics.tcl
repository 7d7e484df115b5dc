# Parasitics of every loaded net, from the layout program's extraction of the
# routed database (or from CHECK_SPEF_IN), as the timer reads them back

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_SPEF_IN)] && $::env(CHECK_SPEF_IN) ne ""} {
  set spef $::env(CHECK_SPEF_IN)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CHECK_RULES)
  set spef $::env(CHECK_SPEF)
  write_spef $spef
}
read_spef $spef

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
