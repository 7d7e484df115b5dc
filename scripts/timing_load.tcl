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
  read_spef $::env(TIMING_REPORT).spef
} elseif {$::env(TIMING_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
