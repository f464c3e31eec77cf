include = "signoff/dingle_ed.limits.toml"
name = "dingle_ed"
design = "design.json"
patience = 3

[files]
synth = "build/dingle_ed/synth/synth.v"
def = "build/dingle_ed/final.def"
gds = "build/dingle_ed/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit ships no model of this macro
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# the kit's models OR a write into the old word
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
