source flow/common.tcl
load_stage cts {slow fast} 1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file [report_file congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [report_file groute_setup.txt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [report_file groute_hold.txt]
report_wns
report_tns
report_worst_slack -min
report_design_area

save_stage groute
