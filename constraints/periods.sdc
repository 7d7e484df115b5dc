# Functional clock periods and setup uncertainties of each speed grade

# The environment variable SPEED_GRADE names the grade: unset or "base" for the
# 138.67 MHz block, "g156" for the 156 MHz grade. The grades differ in
# clk_core only: 576 times the GSM symbol rate at 156 MHz, with the same 3% of
# setup uncertainty. The tester's scan clocks and the fabric clock are the same
# in both.
set speed_grade base
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
  set speed_grade $::env(SPEED_GRADE)
}
switch -- $speed_grade {
  base {
    set core_period 7.211
    set core_setup_uncertainty 0.217
  }
  g156 {
    set core_period 6.410
    set core_setup_uncertainty 0.192
  }
  default {
    error "periods.sdc: unknown speed grade '$speed_grade'"
  }
}
set fab_period 9.615
set fab_setup_uncertainty 0.289
