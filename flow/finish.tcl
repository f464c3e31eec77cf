source flow/common.tcl
load_stage routed {slow fast} 1

# fillers and decaps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# threshold mix
set cells 0
set slvt 0
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match $::env(SLVT_CELLS) [$master getName]]} {
        incr slvt
    }
}
set mix [open [report_file final_vt.txt] w]
puts $mix [format "%d of %d logic cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $mix

save_stage final
write_def $::env(BUILD)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL] $::env(BUILD)/final.v
