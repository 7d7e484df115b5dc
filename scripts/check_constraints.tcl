# Constraints of a placed layout: every command of the SDC finds its
# objects, and every timing endpoint is constrained

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

# Reading the SDC prints a warning for each name or list that matches nothing
set messages [with_output_to_variable text { read_sdc $::env(CHECK_SDC) }]
set unmatched [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
result sdc.matches [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] warnings while reading [file tail $::env(CHECK_SDC)][expr {[llength $unmatched] ? ": [lrange $unmatched 0 5]" : ""}]"

set endpoints [with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }]
set count 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count
result sdc.endpoints [expr {$count == 0}] "$count unconstrained endpoints"

set clocks [with_output_to_variable text { check_setup -verbose -no_clock }]
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked register} $text -> unclocked
result sdc.clocked [expr {$unclocked == 0}] "$unclocked unclocked registers"

# The rest of check_setup is shown, for the sign-off check that wants it clean
with_output_to_variable text { check_setup -verbose }
puts "check_setup: [expr {[string trim $text] eq "" ? "clean" : "\n$text"}]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
