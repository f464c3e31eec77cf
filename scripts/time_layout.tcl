source flow/common.tcl

set endpoint_count [expr {[info exists ::env(TIME_ENDPOINTS)] ? $::env(TIME_ENDPOINTS) : 200}]
set wires [expr {[info exists ::env(TIME_WIRES)] ? $::env(TIME_WIRES) : "placement"}]
set spef [expr {[info exists ::env(TIME_SPEF)] ? $::env(TIME_SPEF) : ""}]

read_kit
read_db $::env(TIME_DB)
set block [ord::get_db_block]

# a built tree leaves the clk port driving its root buffer alone
if {[info exists ::env(TIME_TREE)]} {
    set tree $::env(TIME_TREE)
} else {
    set tree [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] == 1}]
}

# parasitics before and after the constraints
# behind the tree the port budgets look up clock arrivals as the constraints are read, so the wires must be
# there first. Reading them again after the constraints times every net as sign-off does.
proc load_parasitics {spef wires} {
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -$wires
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
load_parasitics $spef $wires
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_constraints $tree
load_parasitics $spef $wires

# the database keeps the repairs' margin factors, which sign-off's timer does not apply
if {![run_hook final_timing]} {
    puts "warning: no final_timing hook, the layout is timed with what the database holds"
}

set_cmd_units -time ps -distance um
set report [open $::env(TIME_REPORT) w]
puts $report "database\t$::env(TIME_DB)"
puts $report "parasitics\t[expr {$spef ne "" ? $spef : "estimated, $wires"}]"
puts $report "clock_tree\t$tree"
puts $report "setup_wns\t[format %.2f [worst_slack -max]]"
puts $report "setup_tns\t[format %.2f [total_negative_slack -max]]"
puts $report "hold_wns\t[format %.2f [worst_slack -min]]"

# location of a cell or port in um
proc center {name} {
    set block [ord::get_db_block]
    set object [$block findInst $name]
    if {$object eq "NULL"} {
        set object [$block findBTerm $name]
    }
    if {$object eq "NULL"} {
        return {}
    }
    set box [$object getBBox]
    set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 * $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 * $scale}]
}

# the cell of a pin, or the port itself
proc owner {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_full_name $cell] eq ""} {
        return [get_full_name $pin]
    }
    return [get_full_name $cell]
}

# worst endpoints captured by clk
# a path begins at the launching register's output or at the input port, so its first arrival holds the clock
# latency and the clock-to-output delay, or the input delay. Wire delay is each step into an input pin.
set ends [find_timing_paths -path_delay max -to [get_clocks clk] -group_path_count $endpoint_count \
    -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] \
    0 [expr {$endpoint_count - 1}]]

puts $report [join {slack endpoint startpoint launch_clock end_cell start_arrival arrival required cells logic wire \
    slvt_cells max_fanout start_x start_y end_x end_y distance span} \t]
foreach item $ends {
    lassign $item slack end
    set endpoint [get_property $end endpoint]
    set startpoint [get_property $end startpoint]
    set launch_clock [get_property $end startpoint_clock]
    set launch_clock [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}]
    set end_cell [owner $endpoint]
    set end_cell [expr {$end_cell eq [get_full_name $endpoint] ? "port" : [get_property [get_cells $end_cell] ref_name]}]

    set start_arrival ""
    set cells 0
    set slvt 0
    set logic 0.0
    set wire 0.0
    set fanout 0
    set xs {}
    set ys {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$start_arrival eq ""} {
            set start_arrival $arrival
            set previous $arrival
            continue
        }
        set step [expr {$arrival - $previous}]
        set previous $arrival
        set name [owner $pin]
        lassign [center $name] x y
        if {$x ne ""} {
            lappend xs $x
            lappend ys $y
        }
        if {[get_property $pin direction] ne "output" || $name eq [get_full_name $pin]} {
            set wire [expr {$wire + $step}]
            continue
        }
        set logic [expr {$logic + $step}]
        incr cells
        if {[string match $::env(SLVT_CELLS) [get_property [get_cells $name] ref_name]]} {
            incr slvt
        }
        set net [[[$block findInst $name] findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net ne "NULL"} {
            set fanout [expr {max($fanout, [llength [$net getITerms]] + [llength [$net getBTerms]] - 1)}]
        }
    }

    lassign [center [owner $startpoint]] start_x start_y
    lassign [center [owner $endpoint]] end_x end_y
    set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    lappend xs $start_x
    lappend ys $start_y
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    set row [list [format %.2f $slack] [get_full_name $endpoint] [get_full_name $startpoint] $launch_clock $end_cell]
    foreach value [list $start_arrival $previous [expr {$slack + $previous}] $cells $logic $wire $slvt $fanout \
        $start_x $start_y $end_x $end_y $distance $span] {
        lappend row [expr {[string is integer $value] ? $value : [format %.1f $value]}]
    }
    puts $report [join $row \t]
}
close $report
