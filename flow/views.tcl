source flow/common.tcl

# one corner a session, because a session with several gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty $library
}
read_db $::env(BUILD)/final.odb
read_constraints 1

# the integrator times the block with drivers of its own, so the views carry none.
set_drive 0 [all_inputs]

set views $::env(BUILD)/views
file mkdir $views
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$::env(TOP)_$corner.spef
read_spef $views/$::env(TOP)_$corner.spef
write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $views/$::env(TOP).lef
    write_verilog $views/$::env(TOP).v
}
