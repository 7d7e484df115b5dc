# Setup and hold per clock at the slow and fast corners, clock skew and latency,
# and the clock arrival at the port registers

source [file join [file dirname [info script]] timing_load.tcl]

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

# Clock arrival at the port registers of each interface: the registers that
# capture an input port or launch an output port, through logic only
set interfaces {
  sample   {in  {smp_*}}
  status   {out {st_* irq}}
  softbit  {in  {sb_rd_req sb_rd_ts* sb_rd_addr* sb_release*} out {sb_rd_valid sb_rd_data* sb_ready*}}
  register {in  {reg_req reg_we reg_addr* reg_wdata*} out {reg_ack reg_rdata*}}
}

# Late arrival of the rising clock edge at a pin, in ns
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  return $arrival
}

set out [open $::env(TIMING_REPORT).ports w]
puts $out "interface\tcorner\tregisters\tlate_arrival_min_ns\tmean_ns\tmax_ns\tspread_ns"
foreach {interface sides} $interfaces {
  foreach corner {slow fast} {
    set latency {}
    dict for {side patterns} $sides {
      foreach port [get_ports $patterns] {
        if {$side eq "in"} {
          set paths [find_timing_paths -from $port -corner $corner -path_delay max \
                       -group_path_count 10000 -endpoint_path_count 1]
        } else {
          set paths [find_timing_paths -to $port -corner $corner -path_delay max \
                       -group_path_count 10000 -endpoint_path_count 10000]
        }
        foreach path $paths {
          set pin [expr {$side eq "in" ? [$path pin] : [$path startpoint]}]
          set register [get_full_name [$pin instance]]
          dict set latency $register [clock_arrival [get_pins $register/CLK] $corner]
        }
      }
    }
    set values [dict values $latency]
    if {[llength $values] == 0} {
      error "no port registers found for $interface at $corner"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $interface $corner [llength $values] \
      $low $mean $high [expr {$high - $low}]]
  }
}
close $out
