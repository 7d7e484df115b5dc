include = ["signoff/khoper_eq.limits.toml", "signoff/khoper_eq.common.toml", "signoff/khoper_eq.modes.toml", "signoff/khoper_eq.power.toml"]
design = "design.json"

# Layout flow outputs
[files]
synth = "build/khoper_eq/synth.v"
def = "build/khoper_eq/final.def"
gds = "build/khoper_eq/final.gds"

