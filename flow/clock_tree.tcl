source flow/common.tcl
load_stage placed {slow fast}

# trunk and root branches
# nets above the root clock gates run on M6 and M7 at twice the spacing, which keeps the 300 um from the
# south pin to the far corners inside the insertion budget. Wider M6 and M7 wires would need vias that the
# kit does not have, so the rule keeps the least width.
create_ndr -name clock_trunk -spacing {M6 *2 M7 *2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set_wire_rc -clock -layer M6

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -apply_ndr none
set trunk 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]
            && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "clock trunk: $trunk nets on the trunk rule"

# port budgets count from the mean clock arrival, so the constraints are read again once the tree exists.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_dont_use $::env(SLVT_CELLS)
estimate_parasitics -placement

report_checks -path_delay min -group_path_count 2000 -format end > [report_file cts_hold_unrepaired.txt]
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > [report_file cts_latency.txt]
report_clock_skew > [report_file cts_skew.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [report_file cts_setup.txt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [report_file cts_hold.txt]
report_wns
report_tns
report_worst_slack -min
report_design_area

save_stage cts
