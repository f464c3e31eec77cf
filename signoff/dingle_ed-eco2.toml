include = ["signoff/dingle_ed.limits.toml", "signoff/dingle_ed.common.toml", "signoff/dingle_ed.modes.toml"]
name = "dingle_ed-eco2"
design = "build/dingle_ed-eco2/src/design.json"

[files]
synth = "build/dingle_ed-eco2/synth/synth.v"
def = "build/dingle_ed-eco2/final.def"
gds = "build/dingle_ed-eco2/final.gds"

# the late change keeps the base's ports, pins, outline and clock tree, and leaves the supply-only layers alone
[frozen]
start = "build/dingle_ed/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
except = ["g_engine*.u_engine.error$_SDFFE_PP0P_"]
reason = "the new registers of the change join leaves of the existing clock tree"

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized"
max = 300

[[goal]]
figure = "cells_moved"
max = 1000
