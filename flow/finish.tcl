source flow/common.tcl
load_stage routed {slow fast} 1

# fillers and decaps
filler_placement $::env(FILL_CELLS)
global_connect

# threshold mix
set cells 0
set slvt 0
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match $::env(SLVT_CELLS) [$master getName]]} {
        incr slvt
    }
}
set mix [open [report_file final_vt.txt] w]
puts $mix [format "%d of %d logic cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $mix

# routed design checks
set checks [open [report_file final_checks.txt] w]
if {[catch {check_placement -verbose -report_file_name [report_file final_placement.rpt]} message]} {
    puts $checks "placement illegal"
} else {
    puts $checks "placement legal"
}

foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply -error_file [report_file final_grid_$supply.rpt]}]} {
        puts $checks "grid $supply broken"
    } else {
        puts $checks "grid $supply connected"
    }
}

set unconnected 0
foreach instance [[ord::get_db_block] getInsts] {
    foreach iterm [$instance getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {[incr unconnected] <= 20} {
                puts "unconnected supply pin [$instance getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts $checks "unconnected_supply_pins $unconnected"

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        if {[incr unrouted] <= 20} {
            puts "unrouted net [$net getName]"
        }
    }
}
puts $checks "unrouted_nets $unrouted"
run_hook wiring

drt::check_drc -output_file [report_file final_drc.rpt]
close $checks

# timing on extracted wires
# the kit has one set of extraction rules, so the same parasitics serve the slow and the fast corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
read_spef $::env(BUILD)/final.spef

save_stage final
write_def $::env(BUILD)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL] $::env(BUILD)/final.v

# port budgets count from the mean clock arrival, which the constraints look up as they are read. They are read
# again on the extracted wires, and the parasitics after them, so the reference registers are those of sign-off.
read_constraints 1
read_spef $::env(BUILD)/final.spef
run_hook final_timing
check_setup -verbose > [report_file final_check_setup.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [report_file final_setup.txt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [report_file final_hold.txt]
report_worst_slack -max -digits 2 > [report_file final_slack.txt]
report_worst_slack -min -digits 2 >> [report_file final_slack.txt]
report_tns -digits 2 >> [report_file final_slack.txt]

