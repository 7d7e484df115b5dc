include = ["signoff/khoper_eq_compact.limits.toml", "signoff/khoper_eq.common.toml", "signoff/khoper_eq.modes.toml",
           "signoff/khoper_eq_compact.power.toml"]
design = "build/eco1/design.json"

# The compact derivative: revision 1, the patched sources that ECO 1 also
# takes with the revision-1 testbench, synthesized again with scan and laid
# out in a rectangle at 65% starting utilization
[files]
synth = "build/khoper_eq_compact/synth.v"
def = "build/khoper_eq_compact/final.def"
gds = "build/khoper_eq_compact/final.gds"

[frozen]
start = "build/khoper_eq/final.def"
keep = ["ports"]
reason = "The compact derivative is a new layout of the block for a chip with a rectangular slot. Only the interface is held to the base's routed layout, every port with its name, direction and width. The outline, the pins' places, the cells, wires and clock tree are the derivative's own."
