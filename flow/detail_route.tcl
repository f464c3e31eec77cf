source flow/common.tcl
load_stage groute {slow fast} 1

detailed_route -output_drc [report_file route_drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
run_hook detail_route

save_stage routed
