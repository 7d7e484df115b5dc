include = ["signoff/khoper_eq_g156.limits.toml", "signoff/khoper_eq.common.toml", "signoff/khoper_eq.power.toml"]
design = "design_g156.json"

# The 156 MHz speed grade: the same RTL and outline as the base, laid out
# again with clk_core at 6.410 ns
[files]
synth = "build/khoper_eq_g156/synth.v"
def = "build/khoper_eq_g156/final.def"
gds = "build/khoper_eq_g156/final.gds"

# Modes: the base's constraints at the grade's periods (constraints/periods.sdc)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "g156" }

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]
vars = { SPEED_GRADE = "g156" }

# Drop-in: the grade keeps the base's footprint and pins, so a chip takes
# either layout with no change to its floorplan
[frozen]
start = "build/khoper_eq/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The 156 MHz grade is a second layout of the block for the same place on the chip. Only the outline, the ports and their pins are held to the base's routed layout; cells, wires and the clock tree are the grade's own."
