set out $::env(SYNTH_DIR)
file mkdir $out

# libraries
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# design
read_rtl -top $::env(TOP) {*}$argv
set_keep_hierarchy {*}$::env(SYNTH_KEEP_UNITS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# the root clock gates are instantiated, and one whose enable synthesis finds constant would go without this.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
# the reset synchronizers' scan bypass cells stay as instantiated, so case analysis on scan_mode cuts them.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7_75t_L"]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# leaf clock gates
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS) -except $::env(CLOCK_GATE_EXCLUDE)

# an effort given by name gives another netlist than the default, even where the name is the default's, so the
# base, whose netlist is frozen, names none
if {$::env(SYNTH_EFFORT) ne ""} {
    synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
} else {
    synthesize -stages $out/stages
}
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt

# cells per unit
# cells of a kept unit carry its path before the first slash, and glue logic of the top has none.
set cells [dict create]
set areas [dict create]
set total 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set slash [string first / $name]
    set unit [expr {$slash < 0 ? "top" : [string range $name 0 [expr {$slash - 1}]]}]
    dict incr cells $unit
    incr total
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}
set table [open $out/cells_by_unit.txt w]
puts $table [format "%-32s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $cells]] {
    puts $table [format "%-32s %8d %12.1f" $unit [dict get $cells $unit] [dict get $areas $unit]]
}
puts $table [format "%-32s %8d" total $total]
close $table
report_estimate > $out/estimate.txt
write_netlist -flat -paths $out/synth.v
