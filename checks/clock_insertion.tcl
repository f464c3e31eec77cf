source flow/common.tcl
load_stage final slow 1
read_spef $::env(BUILD)/final.spef

set limit 380.0
set failed 0

# insertion delay per clock
# the late arrival at each sink carries the 5% derate, so the figure is the one that sign-off would time.
puts [format "%-12s %7s %9s %9s  %s" clock sinks early_ps late_ps "latest sink"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [get_property $clock sources]
    set edge [get_property $source arrival_max_rise]
    set sinks [all_registers -clock $name -clock_pins]
    if {[llength $sinks] == 0} {
        puts [format "%-12s %7d  no register or SRAM clock pin" $name 0]
        set failed 1
        continue
    }
    set early Inf
    set late -Inf
    set latest ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            puts "$name: no arrival at [get_full_name $pin]"
            set failed 1
            continue
        }
        set arrival [expr {$arrival - $edge}]
        set early [expr {min($early, [get_property $pin arrival_min_rise] - $edge)}]
        if {$arrival > $late} {
            set late $arrival
            set latest [get_full_name $pin]
        }
    }
    puts [format "%-12s %7d %9.1f %9.1f  %s" $name [llength $sinks] $early $late $latest]
    if {$late > $limit} {
        set failed 1
    }
}

# clock gate enables
# the enable flops run on the ungated clock from an early tap, so each gate's enable check is a plain setup and
# hold check at the gate.
puts ""
puts [format "%-32s %-24s %9s %9s" gate cell setup_ps hold_ps]
set worst_setup Inf
set worst_hold Inf
set gates [get_cells * -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
    puts "no clock gates found"
    set failed 1
}
foreach gate $gates {
    set enable [get_pins [get_full_name $gate]/ENA]
    set setup [get_property $enable slack_max]
    set hold [get_property $enable slack_min]
    if {$setup eq "INF" || $hold eq "INF"} {
        puts "[get_full_name $gate]: enable is not timed"
        set failed 1
        continue
    }
    puts [format "%-32s %-24s %9.1f %9.1f" [get_full_name $gate] [get_property $gate ref_name] $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
if {$worst_setup < 0 || $worst_hold < 0} {
    set failed 1
}

puts ""
puts [format "clock insertion limit %.0f ps, worst gate enable slack %.1f ps setup, %.1f ps hold" $limit $worst_setup $worst_hold]
if {$failed} {
    puts "FAIL clock insertion"
    exit 1
}
puts "PASS clock insertion"
