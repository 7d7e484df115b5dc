# A sign-off mode's constraints as one standalone SDC

# Port budgets count from a register clock pin picked near the mean arrival
# over every corner, so all three corners and their parasitics are loaded.
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc $::env(VIEWS_SDC)

# write_sdc names the first corner's library on every port driver, which a
# session of another corner does not load. The name is taken out, as the
# committed constraints have it.
set file [open $::env(VIEWS_SDC)]
set text [read $file]
close $file
set file [open $::env(VIEWS_SDC) w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $file
