# Setup and hold of the paths that an ECO touched: into the D pins of its new
# flops and of the registers whose next state it changed, and out of its new
# flops, at the slow and fast corners on the extracted layout

define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TIMING_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
extract_parasitics -ext_model_file $::env(TIMING_RCX)
write_spef $::env(TIMING_REPORT).spef
read_spef $::env(TIMING_REPORT).spef
set_propagated_clock [all_clocks]

# The new flops and the registers whose next state changed, from the
# mapping report
set block [ord::get_db_block]
set ends {}
set starts {}
set map [open $::env(ECO_REPORT)]
gets $map
while {[gets $map line] >= 0} {
  lassign [split $line "\t"] kind patch cell instance
  set inst [$block findInst $instance]
  if {$kind eq "flop"} {
    lappend ends [list "$patch ($instance)" $inst]
    lappend starts [list "$patch ($instance)" $inst]
  } elseif {$kind eq "output"} {
    lappend ends [list [string map {\\ {}} [regsub {\$_[A-Z0-9_]+_$} $instance {}]] $inst]
  }
}
close $map

set out [open $::env(TIMING_REPORT) w]
puts $out "path\tregister\tcorner\tsetup_ns\thold_ns"
set missing 0
proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path eq "" || [catch {expr {[$path slack] * 1e9}} slack]} {
    return nan
  }
  format %.3f $slack
}
foreach corner {slow fast} {
  foreach item $ends {
    lassign $item label inst
    set pin [get_pins "[$inst getName]/D"]
    set setup [worst -to $pin -corner $corner -path_delay max]
    set hold [worst -to $pin -corner $corner -path_delay min]
    puts $out "into\t$label\t$corner\t$setup\t$hold"
    incr missing [expr {$setup eq "nan" || $hold eq "nan"}]
  }
  foreach item $starts {
    lassign $item label inst
    set pin [get_pins "[$inst getName]/Q"]
    set setup [worst -through $pin -corner $corner -path_delay max]
    set hold [worst -through $pin -corner $corner -path_delay min]
    puts $out "out of\t$label\t$corner\t$setup\t$hold"
    incr missing [expr {$setup eq "nan" || $hold eq "nan"}]
  }
}
close $out
if {$missing} {
  error "$missing of the ECO's paths have no slack"
}
