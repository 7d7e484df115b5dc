# Power grid

# Supplies, with the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core: Metal1 rails, Metal5 stripes over the logic, TopMetal1 stripes as the
# block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Each Metal5 stripe lies halfway between two rails and reaches them through
# the rail stacks under TopMetal1. A stripe over a rail would block that
# rail's stacks, and a Metal1 to Metal5 connect along a rail draws one via
# stack as long as the rail, a wall across Metal2 to Metal4. VSS and VDD are
# 30.24 um apart, so that the 45.36 um gap between the pairs falls on the
# channel between the soft-bit rows.
add_pdn_stripe -grid core -layer Metal5 -width 2.00 -pitch 75.60 -offset 69.93 -spacing 28.24
add_pdn_stripe -grid core -layer TopMetal1 -width 2.40 -pitch 50.40 -offset 12.60 -spacing 22.80
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: Metal5 stripes across their Metal4 supply pins. The core's Metal5
# stripes stop at the macro halo.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -voltage_domains CORE -halo $::env(MACRO_HALO) \
  -cells [lsort -unique $sram_masters]
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.16 -offset 5.04 -spacing 8.08
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
