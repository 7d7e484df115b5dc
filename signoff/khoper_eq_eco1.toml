include = ["signoff/khoper_eq.limits.toml", "signoff/khoper_eq.common.toml", "signoff/khoper_eq.modes.toml", "signoff/khoper_eq.power.toml"]
design = "build/eco1/design.json"

# ECO 1 (revision 1) on the base layout: the resynthesized netlist of the
# patched RTL, and the layout that the ECO stage makes from the base's routed
# database
[files]
synth = "build/khoper_eq_eco1/synth.v"
def = "build/khoper_eq_eco1/final.def"
gds = "build/khoper_eq_eco1/final.gds"

# Only metal and vias may change. Metal1 to Metal5 and Via1 to Via4 carry
# the new wires; TopMetal1 and TopVia1 stay as the base has them.
[frozen]
start = "build/khoper_eq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["spare_131_flop_reset", "spare_21_flop_reset"]
reason = "In the base every spare flop is a sink of the gated clock of its nearest registers. The two that become INT_STATUS and INT_MASK bit 5 move to leaf nets of the free core clock that the other INT_STATUS and INT_MASK bits are on. No tree cell is added or moved."

# No cell added or moved: a change of metal and via masks only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
