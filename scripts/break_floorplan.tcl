# A bad floorplan for the negative test of the floorplan check: one soft-bit
# buffer moved 60 um into the central gap, and one cell off its supply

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
write_db $::env(BREAK_OUT)
