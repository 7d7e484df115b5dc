# Hookup of the revision 1 patch to the base registers

# Register bank request and decode state
for {set bit 0} {$bit < 8} {incr bit} {
  eco_input "addr\[$bit\]" "u_regs.addr\[$bit\]" Q
}
eco_input access u_regs.access Q
eco_input access_we u_regs.access_we Q
eco_input "read_state\[0\]" "u_regs.read_state\[0\]" Q
eco_input "read_state\[1\]" "u_regs.read_state\[1\]" Q
eco_input wdata5 "u_regs.wdata\[5\]" Q

# The USF_VALID event and the MODS field it posts
eco_input usf_valid u_ctrl.st_usf_valid Q
for {set bit 0} {$bit < 4} {incr bit} {
  eco_input "mods\[$bit\]" "u_ctrl.result_value\[[expr {17 + $bit}]\]" Q
}

# Old next states, which the patch extends
eco_input rdata0_base "u_regs.bus_rdata\[0\]" D
eco_input rdata5_base "u_regs.bus_rdata\[5\]" D
eco_input irq_base u_regs.irq D
eco_output rdata0 "u_regs.bus_rdata\[0\]" D
eco_output rdata5 "u_regs.bus_rdata\[5\]" D
eco_output irq_next u_regs.irq D

# INT_STATUS.MIXED on the clock and reset of the other status bits, and
# INT_MASK bit 5 on those of the mask, which is on the free clock too
eco_flop mixed flop_reset {u_regs.int_status\[*\]} mixed_next
eco_flop mask flop_reset {u_regs.int_mask\[*\]} mask_next
