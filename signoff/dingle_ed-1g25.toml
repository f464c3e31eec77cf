include = ["signoff/dingle_ed-1g25.limits.toml", "signoff/dingle_ed.common.toml"]
name = "dingle_ed-1g25"
design = "build/dingle_ed-1g25/src/design.json"

[files]
synth = "build/dingle_ed-1g25/synth/synth.v"
def = "build/dingle_ed-1g25/final.def"
gds = "build/dingle_ed-1g25/final.gds"

# the grade's core clock, its setup uncertainty and the crossings' bound reach the shared constraints as
# variables
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "800", CORE_SETUP_UNCERTAINTY = "24", CROSSING_BOUND = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CROSSING_BOUND = "800" }

# the grade drops into the base's place in the SoC: its ports, pins, pin order, outline and supply-only layers
# are the base's, while its cells, macros and clock tree are its own
[frozen]
start = "build/dingle_ed/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
