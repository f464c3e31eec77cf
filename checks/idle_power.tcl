source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_def $::env(POWER_DEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(POWER_WORK)/final.spef
read_spef $::env(POWER_WORK)/final.spef

# one report per run
set activity_scope power_harness/bench/dut
foreach run {idle workload} {
    set activity_file $::env(POWER_WORK)/$run.vcd
    if {![run_hook read_activity]} {
        read_vcd -scope $activity_scope $activity_file
    }
    puts "ACTIVITY $run"
    report_activity_annotation
    puts "POWER $run"
    report_power -digits 6
}
