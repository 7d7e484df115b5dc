include = ["signoff/khoper_eq_sb512.limits.toml", "signoff/khoper_eq.common.toml", "signoff/khoper_eq.modes.toml",
           "signoff/khoper_eq_sb512.power.toml"]
design = "build/khoper_eq_sb512/design.json"

# Revision 1 with the soft-bit store in two 512-word two-port macros of two
# timeslots each (KHOPER_SB512), under revision 1's testbench, synthesized
# with scan and laid out in its own rectangle at 65% starting utilization
[files]
synth = "build/khoper_eq_sb512/synth.v"
def = "build/khoper_eq_sb512/final.def"
gds = "build/khoper_eq_sb512/final.gds"

# The soft-bit macros' model gives port A's read data 9.0 ns after the edge,
# past one core period, so that a capture before the second edge fails the
# benches as it would fail the silicon
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"

[frozen]
start = "build/khoper_eq/final.def"
keep = ["ports"]
reason = "The derivative is a new layout of the block with other soft-bit macros, for a chip that takes fewer and larger ones. Only the interface is held to the base's routed layout, every port with its name, direction and width. The outline, the macros, the pins' places, the cells, wires and clock tree are the derivative's own."
