# Setup and hold of the paths that an ECO touched: into the D pins of its new
# flops and of the registers whose next state it changed, and out of its new
# flops, at the slow and fast corners on the extracted layout

source [file join [file dirname [info script]] timing_load.tcl]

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
  foreach {direction items pin option} [list into $ends D -to "out of" $starts Q -through] {
    foreach item $items {
      lassign $item label inst
      set end [get_pins "[$inst getName]/$pin"]
      set setup [worst $option $end -corner $corner -path_delay max]
      set hold [worst $option $end -corner $corner -path_delay min]
      puts $out "$direction\t$label\t$corner\t$setup\t$hold"
      incr missing [expr {$setup eq "nan" || $hold eq "nan"}]
    }
  }
}
close $out
if {$missing} {
  error "$missing of the ECO's paths have no slack"
}
