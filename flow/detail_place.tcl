source flow/common.tcl
load_stage stitched

# port buffers and electrical repair
buffer_ports -inputs -outputs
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
