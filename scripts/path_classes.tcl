# Setup endpoints of clk_core at the slow corner by path class: the unit that
# launches and the unit that captures, with the kind of each end (register,
# SRAM, clock gate or port). For each class: endpoints under the threshold,
# endpoints that fail, worst slack, total negative slack and the worst path's required
# time (capture edge and clock arrival less setup and uncertainty). The
# layout is read with scripts/timing_load.tcl.

set ::env(TIMING_REPORT) $::env(CLASS_REPORT)
source [file join [file dirname [info script]] timing_load.tcl]
# Before the tree the clocks are ideal
if {!$::env(TIMING_CLOCK_TREE)} {
  unset_propagated_clock [all_clocks]
}

set threshold [expr {[info exists ::env(CLASS_THRESHOLD)] ? $::env(CLASS_THRESHOLD) : 0.0}]
set clock [expr {[info exists ::env(CLASS_CLOCK)] ? $::env(CLASS_CLOCK) : "clk_core"}]

# The unit of an instance: its first level, and the second inside the trellis
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return top
  }
  set unit [lindex $parts 0]
  if {$unit eq "u_trellis" && [llength $parts] > 2} {
    append unit . [regsub {\[.*$} [lindex $parts 1] {}]
    if {[regexp {\[(\d+)\]} [lindex $parts 1] -> index]} {
      append unit "\[$index\]"
    }
  }
  return $unit
}

proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [$pin instance] ref_name]
  if {[string match RM_IHPSG13* $cell]} {
    return sram
  }
  if {[string match *lgcp* $cell]} {
    return gate
  }
  return reg
}

proc end_name {pin} {
  if {[get_property $pin is_port]} {
    return [regsub {\[\d+\]$} [get_full_name $pin] {}]
  }
  return [unit_of [get_full_name [$pin instance]]]
}

set paths [find_timing_paths -path_group $clock -path_delay max -corner slow \
             -group_path_count 1000000 -endpoint_path_count 1 -slack_max $threshold -sort_by_slack]
set classes {}
foreach path $paths {
  set start [$path startpoint]
  set end [$path endpoint]
  set class "[end_kind $start]:[end_name $start] -> [end_kind $end]:[end_name $end]"
  set slack [expr {[$path slack] * 1e9}]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0 $slack 0.0 [get_full_name $start] [get_full_name $end] \
                               [expr {[$path required] * 1e9}]]
  }
  lassign [dict get $classes $class] near failing worst total from to required
  incr near
  if {$slack < 0.0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  dict set classes $class [list $near $failing $worst $total $from $to $required]
}

set out [open $::env(CLASS_REPORT) w]
puts $out "class\tunder_threshold\tfailing\tworst_ns\ttns_ns\trequired_ns\tworst_from\tworst_to"
foreach class [lsort -command {apply {{a b} {
    upvar classes classes
    expr {[lindex [dict get $classes $a] 2] < [lindex [dict get $classes $b] 2] ? -1 : 1}}}} [dict keys $classes]] {
  lassign [dict get $classes $class] near failing worst total from to required
  puts $out [format "%s\t%d\t%d\t%.3f\t%.3f\t%.3f\t%s\t%s" $class $near $failing $worst $total $required $from $to]
}
close $out
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $::env(CLASS_REPORT).paths
