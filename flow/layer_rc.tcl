# Wire parasitics of the flow's estimates at the sign-off's wire corners

# The sign-off extracts at nominal and scales the capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one. We give each corner the nominal capacitance per layer that the
# sign-off's extraction of the compact derivative implies (run compact-correlation), times the
# corner's factor, so that the repairs judge setup and hold as the sign-off will. The placement
# estimate's wire figures are the kit's times the same factor. Resistances are the kit's, and
# vias take the technology's 20 ohm (4 ohm for TopVia1).
set nominal_capacitance {
  Metal2    1.571E-04
  Metal3    1.688E-04
  Metal4    1.546E-04
  Metal5    1.335E-04
  TopMetal1 1.146E-04
}
set resistance {
  Metal2    2.53519E-03
  Metal3    1.54329E-03
  Metal4    6.31424E-04
  Metal5    6.84051E-04
  TopMetal1 1.19E-05
}

foreach {corner scale} {slow 1.12 fast 0.88} {
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  foreach {layer capacitance} $nominal_capacitance {
    set_layer_rc -corner $corner -layer $layer -resistance [dict get $resistance $layer] \
      -capacitance [expr {$scale * $capacitance}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {$scale * 1.73072E-04}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {$scale * 1.44812E-04}]

  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0E-2
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
}
