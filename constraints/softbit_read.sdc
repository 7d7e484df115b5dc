# Port A reads of the 512-word soft-bit macros

# The macro's port A output comes up to 6.86 ns after its clock at the slow corner,
# which leaves no room in one core cycle. The correlator issues at most one read every
# two cycles and holds the address, and the capture flops at the macro load on the
# second edge after the read, so the output is still the launching read's. Only these
# flops read A_DOUT. None of this applies to the 256-word buffers, which have no such
# macro, so the lines below then set nothing.
set pair_macros [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
if {[llength $pair_macros] > 0} {
  set pair_read_clocks [get_pins -of_objects $pair_macros -filter "lib_pin_name == A_CLK"]
  # Two-cycle read, setup on the second edge
  set_multicycle_path 2 -setup -from $pair_read_clocks
  # Hold on the launch edge
  set_multicycle_path 1 -hold -from $pair_read_clocks
}
