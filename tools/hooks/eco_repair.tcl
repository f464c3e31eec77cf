# laypnr repairs the ends that a late change made miss and pads no end that still meets hold. With the
# base's settings it pads ends that meet hold narrowly all over the die, some 200 buffers for a change of 116.
repair_routed_timing -hold_margin [expr {$::env(HOLD_MARGIN) / 2.0}] -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
