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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_cross.wr_gray", "u_fifo.u_cross.rd_gray", "u_credit_port.u_cross.wr_gray", "u_credit_port.u_cross.rd_gray"]
reason = "Gray-coded pointers of the two crossing FIFOs, each bit through two registers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.u_cross.entries", "u_credit_port.u_cross.entries"]
reason = "crossing FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_rst.release_meta", "u_reset_ctrl.u_core_rst.release_sync", "u_reset_ctrl.u_fabric_core_rst.release_meta", "u_reset_ctrl.u_fabric_core_rst.release_sync"]
modes = ["func"]
reason = "core reset port, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_reset_ctrl.u_fabric_rst.release_meta", "u_reset_ctrl.u_fabric_rst.release_sync", "u_reset_ctrl.u_core_fabric_rst.release_meta", "u_reset_ctrl.u_core_fabric_rst.release_sync"]
modes = ["func"]
reason = "fabric reset port, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset ports bypass the synchronizers, so the tester drives every reset directly"
