# Liberty model of the block at one corner, alone in its session

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

puts [format "worst setup slack %.3f ns, hold %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_clock_latency -digits 3

set block [ord::get_db_block]
write_timing_model -library_name [$block getName]_$::env(VIEWS_CORNER) -cell_name [$block getName] $::env(VIEWS_LIB)
