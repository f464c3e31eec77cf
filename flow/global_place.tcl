source flow/common.tcl
load_stage grid

# the placer's own reweighting (at most 1.9 times) loses to the pull of the entry buses on the east
# tiles, which splits the Exp-Golomb sum from its control there
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -timing_driven_net_weight_max 5 -timing_driven_nets_percentage 20

save_stage global_place
