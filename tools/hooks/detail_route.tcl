# laypnr repairs timing on extracted wires and routes the changed nets again
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin [expr {$::env(HOLD_MARGIN) / 2.0}] -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
