# Setup timing of a placed layout at the slow corner, per clock

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

set out [open $::env(TIMING_REPORT) w]
puts $out "clock\tperiod_ns\twns_ns\ttns_ns\tfailing_endpoints"
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  set period [get_property [get_clocks $clock] period]
  set worst [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  set worst [expr {$worst eq "" ? "nan" : [$worst slack] * 1e9}]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [$path slack] * 1e9}]
    incr failing
  }
  puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%d" $clock $period $worst $total $failing]
}
close $out

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $::env(TIMING_REPORT).paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TIMING_REPORT).limits
