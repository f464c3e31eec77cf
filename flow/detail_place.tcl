source flow/common.tcl
load_stage stitched

# port buffers and electrical repair
buffer_ports -inputs -outputs

# a port whose net was rewired by the scan stitch gets a buffer net of a new name; the port's net
# must carry the port's name, or a netlist written from the layout drives the port twice
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getName] eq [$port getName] || [$port getIoType] ne "OUTPUT"} {
        continue
    }
    if {![$net rename [$port getName]]} {
        error "net [$net getName] of port [$port getName] cannot take the port's name"
    }
}

estimate_parasitics -placement
repair_design
run_hook repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# timing at placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} > [report_file placed_setup.txt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [report_file placed_hold.txt]
foreach clock {clk fabric_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 100000 -slack_max 0 -format end > [report_file placed_$clock.txt]
}
report_wns
report_tns
report_design_area

save_stage placed
write_def $::env(BUILD)/placed.def
