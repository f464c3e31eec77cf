include = ["signoff/dingle_ed.limits.toml", "signoff/dingle_ed.common.toml", "signoff/dingle_ed.modes.toml"]
name = "dingle_ed"
design = "design.json"

[files]
synth = "build/dingle_ed/synth/synth.v"
def = "build/dingle_ed/final.def"
gds = "build/dingle_ed/final.gds"
