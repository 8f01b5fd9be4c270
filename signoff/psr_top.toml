include = ["signoff/psr_top.limits.toml", "signoff/psr_top.common.toml"]
design = "design.json"

[files]
synth = "build/psr_top/synth/psr_top.v"
def = "build/psr_top/final/psr_top.def"
gds = "build/psr_top/final/psr_top.gds"
