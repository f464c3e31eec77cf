source flow/common.tcl

# one mode a session, each written out whole from the routed database
set mode $::env(VIEW_MODE)
read_kit
read_db $::env(BUILD)/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $::env(BUILD)/views
write_sdc $::env(BUILD)/views/$::env(TOP)_$mode.sdc
