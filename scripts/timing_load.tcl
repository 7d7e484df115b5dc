# A layout with its constraints at the slow and fast corners, with parasitics
# estimated from the placement or the global routes, or extracted from the
# routes, for the timing reports that look at both corners in one session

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

if {$::env(TIMING_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(TIMING_RCX)
  write_spef $::env(TIMING_REPORT).spef
  set scales [expr {[info exists ::env(TIMING_WIRE_SCALES)] ? $::env(TIMING_WIRE_SCALES) : ""}]
  if {[llength $scales] == 0} {
    read_spef $::env(TIMING_REPORT).spef
  } else {
    # The kit's extraction rules are nominal only, so each corner reads a
    # copy with its capacitance scaled as the sign-off scales its own.
    source [file join [file dirname [info script]] scaled_spef.tcl]
    set factors [wire_corner_factors $scales]
    if {[lsort [dict keys $factors]] ne {fast slow}} {
      error "TIMING_WIRE_SCALES '$scales' must give exactly the slow and fast corners"
    }
    foreach corner {slow fast} {
      set spef $::env(TIMING_REPORT).$corner.spef
      write_scaled_spef $::env(TIMING_REPORT).spef $spef [dict get $factors $corner]
      read_spef -corner $corner $spef
    }
  }
} elseif {$::env(TIMING_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
