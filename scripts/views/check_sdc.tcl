# Read-back of each mode's standalone SDC on the final netlist, at the fast
# corner alone and without the sign-off procedures

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

set failed 0
foreach sdc $::env(VIEWS_SDCS) {
  set file [open $sdc]
  set sourced [regexp -all -line {^\s*source\s} [read $file]]
  close $file
  with_output_to_variable messages [list read_sdc $sdc]
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
  set clocks [lmap clock [all_clocks] {format "%s %.3f" [get_name $clock] [get_property $clock period]}]
  set ok [expr {$sourced == 0 && $warnings == 0 && [llength $clocks] == 2}]
  set mode [string map [list $::env(VIEWS_TOP)_ ""] [file rootname [file tail $sdc]]]
  puts "[expr {$ok ? "PASS" : "FAIL"}] sdc.$mode: clocks {[join $clocks {, }]}, $warnings warnings, $sourced source lines"
  if {$warnings > 0} {
    puts $messages
  }
  incr failed [expr {!$ok}]
}
puts "views-check sdc: $failed failed"
exit [expr {$failed > 0}]
