# Setup slack of every endpoint at the slow corner, and the worst paths of each clock stage by stage

# The layout flow's own reading of a layout (timing_load.tcl), or a routed DEF
# timed with a given SPEF as the sign-off times it: one corner, OCV, propagated
# clocks and the registers' mean clock arrival for the port budgets
if {[info exists ::env(TIMING_SPEF)]} {
  foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(TIMING_SLOW_LIBS) {
    read_liberty $lib
  }
  read_def $::env(TIMING_DEF)
  read_spef $::env(TIMING_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # The port budgets ask for clock arrivals while the SDC is read, which keeps
  # each net's reduced model from before, so the SPEF is read once more.
  read_spef $::env(TIMING_SPEF)
  set corner [list]
} else {
  source [file join [file dirname [info script]] timing_load.tcl]
  set corner [list -corner slow]
}

# Endpoints
set out [open $::env(TIMING_REPORT).ends w]
puts $out "endpoint\tclock\tcheck\tslack_ns\tstartpoint"
foreach path [find_timing_paths -path_delay max {*}$corner -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 1e30] {
  if {[catch {expr {[$path slack] * 1e9}} slack]} {
    continue
  }
  set clock [$path target_clk]
  set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  puts $out [format "%s\t%s\t%s\t%.6f\t%s" [get_full_name [$path pin]] $clock [$path check_role] $slack \
    [get_full_name [get_property $path startpoint]]]
}
close $out

# Worst paths with wire and cell delay apart
set paths_count [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 1500}]
report_checks -path_delay max {*}$corner -group_path_count $paths_count -endpoint_path_count 1 \
  -fields {input_pins nets slew cap fanout} -digits 4 > $::env(TIMING_REPORT).paths
