source flow/common.tcl
read_kit {slow fast}
read_db $::env(BASE_BUILD)/final.odb
read_constraints 1
set_dont_use $::env(ECO_DONT_USE)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set revision [dict get $patch revision]

proc physical {instance} {
    return [regexp {^(FILLER|DECAP|TAPCELL)} [[$instance getMaster] getName]]
}

proc repeater {instance} {
    return [regexp {^(BUF|INV|HB)} [[$instance getMaster] getName]]
}

proc center {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# base cells before the change
set before [dict create]
foreach instance [$block getInsts] {
    if {![physical $instance]} {
        dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
    }
}

# the router follows every edit from here on
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
source flow/eco_apply.tcl

# placement targets
# a new cell that drives base pins goes to the mean place of those loads, each counted twice, and of its base
# drivers. Loads alone left a weak base driver with a long wire in eco1. Any other new cell takes the mean of
# the base cells that drive it and of the new cells on its nets, in rounds. Nets of more than 32 pins (resets,
# enables) would pull everything to the middle and are left out.
set loads [dict create]
set drivers [dict create]
set partners [dict create]
foreach instance $added {
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 32} {
            continue
        }
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set neighbor [$other getInst]
            if {$neighbor eq $instance} {
                continue
            }
            if {[dict exists $new $neighbor]} {
                dict lappend partners $instance $neighbor
            } elseif {$output && [$other isInputSignal]} {
                dict lappend loads $instance [center $neighbor]
            } elseif {!$output && [$other isOutputSignal]} {
                dict lappend drivers $instance [center $neighbor]
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {!$found} {
                continue
            }
            if {$output && [$bterm getIoType] eq "OUTPUT"} {
                dict lappend loads $instance [list $x $y]
            } elseif {!$output && [$bterm getIoType] eq "INPUT"} {
                dict lappend drivers $instance [list $x $y]
            }
        }
    }
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round(double($x) / [llength $points])}] [expr {round(double($y) / [llength $points])}]]
}

set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places [dict create]
set followers {}
foreach instance $added {
    if {[dict exists $loads $instance]} {
        set points [concat [dict get $loads $instance] [dict get $loads $instance]]
        if {[dict exists $drivers $instance]} {
            lappend points {*}[dict get $drivers $instance]
        }
        dict set places $instance [mean $points]
    } elseif {[dict exists $drivers $instance]} {
        dict set places $instance [mean [dict get $drivers $instance]]
        lappend followers $instance
    } else {
        dict set places $instance $middle
        lappend followers $instance
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach instance $followers {
        set points {}
        if {[dict exists $drivers $instance]} {
            set points [dict get $drivers $instance]
        }
        if {[dict exists $partners $instance]} {
            foreach neighbor [dict get $partners $instance] {
                lappend points [dict get $places $neighbor]
            }
        }
        if {[llength $points]} {
            dict set places $instance [mean $points]
        }
    }
}
foreach instance $added {
    lassign [dict get $places $instance] x y
    set master [$instance getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    dict set places $instance [list $x $y]
}

# clock leaves
# a new flop joins the leaf net nearest to it among those below the clock gate (or port) of its model flop.
# Leaves are nets that clock flops or SRAMs. The search follows clock buffers and stops at other gates.
proc clock_source {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![repeater $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[repeater $load]} {
                lappend queue [[$load findITerm Y] getNet]
            } elseif {![string match ICG* [[$load getMaster] getName]]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

set tree_of [dict create]
foreach entry $flops {
    lassign $entry instance clock
    set model [find_instance [dict get $clock like]]
    set root [clock_source [[$model findITerm [dict get $clock pin]] getNet]]
    lassign [center $instance] x y
    set nearest ""
    set best Inf
    foreach leaf [leaf_nets $root] {
        set sx 0
        set sy 0
        set sinks 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [center [$iterm getInst]] cx cy
                set sx [expr {$sx + $cx}]
                set sy [expr {$sy + $cy}]
                incr sinks
            }
        }
        set distance [expr {abs(double($sx) / $sinks - $x) + abs(double($sy) / $sinks - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    [$instance findITerm [dict get $clock pin]] connect $nearest
    dict set touched [$nearest getName] $nearest
    dict set tree_of $instance $root
    puts [format "eco $revision: %s on leaf %s, %.1f um from its sinks" [$instance getName] [$nearest getName] [expr {$best / $dbu}]]
}

# scan
# a new flop goes into a chain just ahead of the nearest chained flop on its own leaf net, or else below its
# own clock gate, so that the shift path between the two sees no skew between gated trees. It takes that
# flop's scan enable net, which is a leaf of the scan enable buffer tree.
foreach entry $flops {
    lassign $entry instance clock
    set leaf [[$instance findITerm [dict get $clock pin]] getNet]
    set candidates {}
    foreach group [list [list $leaf] [leaf_nets [dict get $tree_of $instance]]] {
        foreach net $group {
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]
                if {[$iterm isInputSignal] && [dict exists $chain_of $name]} {
                    lappend candidates $name
                }
            }
        }
        if {[llength $candidates]} {
            break
        }
    }
    if {![llength $candidates]} {
        error "eco: no chained flop shares a clock gate with [$instance getName]"
    }
    lassign [center $instance] x y
    set nearest ""
    set best Inf
    foreach name $candidates {
        lassign [center [$block findInst $name]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $name
        }
    }
    set follower [find_instance $nearest]
    set scan_in [[$follower findITerm SI] getNet]
    [$instance findITerm SI] connect $scan_in
    [$instance findITerm SE] connect [[$follower findITerm SE] getNet]
    set output [[$instance findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$instance getName]_scan"]
        [$instance findITerm QN] connect $output
    }
    [$follower findITerm SI] disconnect
    [$follower findITerm SI] connect $output
    foreach net [list $scan_in $output [[$follower findITerm SE] getNet]] {
        dict set touched [$net getName] $net
    }
    set chain [dict get $chain_of $nearest]
    set order [dict get $chains $chain]
    dict set chains $chain [linsert $order [lsearch -exact $order $nearest] [$instance getName]]
    dict set chain_of [$instance getName] $chain
    puts "eco $revision: [$instance getName] in chain $chain ahead of $nearest"
}
file mkdir $::env(BUILD)/reports
set listing [open [report_file scan_chains.txt] w]
foreach chain [lsort -integer [dict keys $chains]] {
    foreach name [dict get $chains $chain] {
        puts $listing "$chain $name"
    }
}
close $listing

# base timing
# the repair below takes every end that misses as one that the change made miss, which holds only if the base
# met setup and hold at every end.
set base_slack [open $::env(BASE_BUILD)/reports/final_slack.txt]
set text [read $base_slack]
close $base_slack
if {![regexp {worst slack max (\S+)} $text whole setup] || ![regexp {worst slack min (\S+)} $text whole hold]
    || $setup < 0 || $hold < 0} {
    error "eco: the base's final_slack.txt does not show setup and hold met"
}

# fill goes before the new cells are placed, since the repair after routing may also place cells anywhere.
# finish.tcl lays it again.
remove_fillers

# cells that drive clock nets
set tree [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set tree [$iterm getInst] 1
        }
    }
}

# base cells as they stand
set status [dict create]
set orients [dict create]
foreach instance [$block getInsts] {
    if {![dict exists $new $instance]} {
        dict set status $instance [$instance getPlacementStatus]
        dict set orients [$instance getName] [$instance getOrient]
    }
}

proc lock_base {} {
    dict for {instance state} $::status {
        if {$state eq "PLACED"} {
            $instance setPlacementStatus LOCKED
        }
    }
}

proc unlock_base {} {
    dict for {instance state} $::status {
        $instance setPlacementStatus $state
    }
}

proc distance {instance} {
    lassign [dict get $::places $instance] x y
    lassign [$instance getLocation] lx ly
    return [expr {abs($lx - $x) + abs($ly - $y)}]
}

# legal places for the new cells
# with every base cell locked, each new cell takes the nearest free sites. The base stays locked up to the
# count, since the router and the repair also move cells that are free to move.
lock_base
detailed_placement

# a new cell left further than the window from its target goes back to it, and the base logic cells within
# the window may give way to it. Flops and cells on clock nets stay, so that no clock wire changes.
set window [expr {round($::env(ECO_WINDOW) * $dbu)}]
set far {}
foreach instance $added {
    if {[distance $instance] > $window} {
        lappend far $instance
    }
}
set yielding [dict create]
if {[llength $far]} {
    set bucket [expr {4 * $window}]
    set cells [dict create]
    dict for {instance state} $status {
        if {$state ne "PLACED" || [physical $instance] || [dict exists $tree $instance]
            || [[$instance getMaster] isSequential]} {
            continue
        }
        lassign [center $instance] x y
        dict lappend cells [expr {$x / $bucket}],[expr {$y / $bucket}] $instance
    }
    foreach instance $added {
        $instance setPlacementStatus LOCKED
    }
    foreach instance $far {
        lassign [dict get $places $instance] x y
        $instance setPlacementStatus PLACED
        $instance setLocation $x $y
        set master [$instance getMaster]
        set left [expr {$x - $window}]
        set right [expr {$x + [$master getWidth] + $window}]
        set bottom [expr {$y - $window}]
        set top [expr {$y + [$master getHeight] + $window}]
        for {set column [expr {$left / $bucket}]} {$column <= $right / $bucket} {incr column} {
            for {set row [expr {$bottom / $bucket}]} {$row <= $top / $bucket} {incr row} {
                if {![dict exists $cells $column,$row]} {
                    continue
                }
                foreach other [dict get $cells $column,$row] {
                    lassign [center $other] cx cy
                    if {$cx >= $left && $cx <= $right && $cy >= $bottom && $cy <= $top} {
                        $other setPlacementStatus PLACED
                        dict set yielding $other [$other getLocation]
                    }
                }
            }
        }
    }
    detailed_placement
    lock_base
    foreach instance $added {
        $instance setPlacementStatus PLACED
    }
}
check_placement -verbose

# base cells that gave way are wired again
set shifted 0
dict for {instance place} $yielding {
    if {$place ne [$instance getLocation]} {
        incr shifted
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
}
set total 0
set worst 0
foreach instance $added {
    set total [expr {$total + [distance $instance]}]
    set worst [expr {max($worst, [distance $instance])}]
}
puts [format "eco %s: new cells %.2f um from their targets on average, %.2f um at most, %d past the window\
    of %.1f um, %d base cells gave way" $revision [expr {double($total) / max(1, [llength $added]) / $dbu}]\
    [expr {double($worst) / $dbu}] [llength $far] $::env(ECO_WINDOW) $shifted]

# new wires
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco $revision: [dict size $touched] nets to route"
global_route -end_incremental

proc route {} {
    detailed_route -output_drc [report_file eco_route_drc.rpt] \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

# the router can stop on a pin without access next to the change, on a net that the change did not touch.
# The wires of every net at the new cells' neighbors then go too, and the route runs once more.
if {[catch route message]} {
    puts "eco $revision: detailed route stopped ($message), the nets beside the new cells are routed again"
    set bucket [expr {5 * $dbu}]
    set cells [dict create]
    foreach other [$block getInsts] {
        if {![physical $other]} {
            lassign [$other getLocation] x y
            dict lappend cells [expr {$x / $bucket}],[expr {$y / $bucket}] $other
        }
    }
    set neighbors [dict create]
    foreach instance $added {
        lassign [$instance getLocation] x y
        for {set column [expr {$x / $bucket - 1}]} {$column <= $x / $bucket + 1} {incr column} {
            for {set row [expr {$y / $bucket - 1}]} {$row <= $y / $bucket + 1} {incr row} {
                if {![dict exists $cells $column,$row]} {
                    continue
                }
                foreach other [dict get $cells $column,$row] {
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                            dict set neighbors [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    global_route -start_incremental
    foreach net [dict values $neighbors] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route
}

# timing on extracted wires, repaired only where the change broke it
proc missed_ends {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set ends {}
    foreach path_end [find_timing_paths -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0] {
        if {[$path_end slack] < 0} {
            lappend ends $path_end
        }
    }
    return $ends
}

# the repair first has the new cells alone: base cells are kept from it. Ends that still miss then free the
# base cells on their failing paths, in at most two more rounds, and a freed cell may change to no larger
# cell, so that it needs no room and stays where it is. Clock nets and the cells that drive them stay held,
# since the tree is frozen.
set kept [dict create]
dict for {instance state} $status {
    if {![physical $instance]} {
        dict set kept $instance [$instance isDoNotTouch]
        $instance setDoNotTouch 1
    }
}
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets $net [$net isDoNotTouch]
        $net setDoNotTouch 1
    }
}
run_hook eco_repair
set freed [dict create]
for {set round 1} {$round <= 2} {incr round} {
    set ends [missed_ends]
    puts "eco $revision: [llength $ends] ends miss after repair round $round"
    if {![llength $ends]} {
        break
    }
    set_opt_config -limit_sizing_area 1.0
    foreach path_end $ends {
        foreach pin [[$path_end path] pins] {
            if {[$pin instance] eq "NULL"} {
                continue
            }
            set instance [sta::sta_to_db_inst [$pin instance]]
            if {[dict exists $kept $instance] && ![dict exists $tree $instance]
                && ![dict get $kept $instance]} {
                $instance setDoNotTouch 0
                dict set freed $instance 1
            }
        }
    }
    puts "eco $revision: [dict size $freed] base cells freed for the repair"
    run_hook eco_repair
}
reset_opt_config -limit_sizing_area
dict for {instance touch} $kept {
    $instance setDoNotTouch $touch
}
dict for {net touch} $clock_nets {
    $net setDoNotTouch $touch
}
if {$round > 2} {
    set ends [missed_ends]
    puts "eco $revision: [llength $ends] ends miss after the last repair round"
}

# rerouted long nets can break the antenna rule again, so the route is repeated while any is left
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    route
}
unlock_base

# what changed
set counts [dict create added 0 removed 0 resized 0 moved 0]
set listing [open [report_file eco_changes.txt] w]
set after [dict create]
foreach instance [$block getInsts] {
    if {[physical $instance]} {
        continue
    }
    set name [$instance getName]
    dict set after $name 1
    if {![dict exists $before $name]} {
        dict incr counts added
        puts $listing "added $name [[$instance getMaster] getName]"
        continue
    }
    lassign [dict get $before $name] master place
    if {$master ne [[$instance getMaster] getName]} {
        dict incr counts resized
        puts $listing "resized $name $master [[$instance getMaster] getName]"
    }
    if {$place ne [$instance getLocation] || [dict get $orients $name] ne [$instance getOrient]} {
        dict incr counts moved
        puts $listing "moved $name $place [$instance getLocation] [dict get $orients $name] [$instance getOrient]"
    }
}
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        dict incr counts removed
        puts $listing "removed $name"
    }
}
close $listing
set summary [open [report_file eco_summary.txt] w]
dict for {kind count} $counts {
    puts $summary "cells_$kind $count"
}
puts $summary "cells_added_and_resized [expr {[dict get $counts added] + [dict get $counts resized]}]"
close $summary
puts "eco $revision: $counts"

save_stage routed
