include = ["signoff/dingle_ed.limits.toml", "signoff/dingle_ed.common.toml", "signoff/dingle_ed.modes.toml"]
name = "dingle_ed-eco3"
design = "build/dingle_ed-eco3/src/design.json"

[files]
synth = "build/dingle_ed-eco3/synth/synth.v"
def = "build/dingle_ed-eco3/final.def"
gds = "build/dingle_ed-eco3/final.gds"

# the late change keeps the base's ports, pins, outline and clock tree, and leaves the supply-only layers alone
[frozen]
start = "build/dingle_ed/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized"
max = 300

[[goal]]
figure = "cells_moved"
max = 1000
