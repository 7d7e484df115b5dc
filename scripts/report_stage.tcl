# Setup and hold per clock at the slow and fast corners, clock skew and latency

define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TIMING_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_ODB)
if {$::env(TIMING_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)

# Parasitics: estimated from the placement, or extracted from the routes
if {$::env(TIMING_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(TIMING_RCX)
  write_spef $::env(TIMING_REPORT).spef
  read_spef $::env(TIMING_REPORT).spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Worst and total slack and failing count of a group. A path without a
# required time has a slack that is no number, and it is left out.
proc slack_sum {group corner delay} {
  set worst nan
  set total 0.0
  set failing 0
  set paths [find_timing_paths -path_group $group -path_delay $delay -corner $corner \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30 -sort_by_slack]
  foreach path $paths {
    if {[catch {expr {[$path slack] * 1e9}} slack]} {
      continue
    }
    if {$worst eq "nan"} {
      set worst $slack
    }
    if {$slack < 0.0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq "nan"} {
    return "nan\tnan\tnan"
  }
  return [format "%.3f\t%.3f\t%d" $worst $total $failing]
}

set out [open $::env(TIMING_REPORT) w]
puts $out "group\tcorner\tsetup_wns_ns\tsetup_tns_ns\tsetup_failing\thold_wns_ns\thold_tns_ns\thold_failing"
# Recovery and removal have a group of their own
foreach group [concat [lsort [lmap c [all_clocks] {get_name $c}]] {asynchronous}] {
  foreach corner {slow fast} {
    puts $out "$group\t$corner\t[slack_sum $group $corner max]\t[slack_sum $group $corner min]"
  }
}
close $out

# Clock latency of each SRAM, with the worst setup and hold path into it
set out [open $::env(TIMING_REPORT).srams w]
puts $out "sram\tcorner\tcheck\tclock_latency_ns\tslack_ns"
foreach sram [lsort [lmap c [get_cells -quiet -filter "is_memory"] {get_full_name $c}]] {
  set inputs [get_pins -quiet -filter "direction == input" $sram/*]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -to $inputs -corner $corner -path_delay $delay -group_path_count 1] 0]
      if {$path eq ""} {
        puts $out "$sram\t$corner\t$check\tnan\tnan"
        continue
      }
      puts $out [format "%s\t%s\t%s\t%.3f\t%.3f" $sram $corner $check \
        [expr {[$path target_clk_delay] * 1e9}] [expr {[$path slack] * 1e9}]]
    }
  }
}
close $out

set out $::env(TIMING_REPORT).clocks
file delete $out
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -digits 3 >> $out
  report_clock_skew -hold -corner $corner -digits 3 >> $out
  report_clock_latency -corner $corner -digits 3 >> $out
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::env(TIMING_REPORT).paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $::env(TIMING_REPORT).paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TIMING_REPORT).limits
