source flow/common.tcl
read_kit {slow fast}
read_db $::env(BASE_BUILD)/final.odb
read_constraints 1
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
# each new cell goes to the mean place of the base pins on its nets, and cells that only meet new cells follow
# them. Nets of more than 32 pins (resets, enables) would pull everything to the middle and are left out.
set anchors [dict create]
set partners [dict create]
foreach instance $added {
    set sums {0 0 0}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [concat [$net getITerms] [$net getBTerms]]
        if {[llength $pins] > 32} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbor [$other getInst]
            if {$neighbor eq $instance} {
                continue
            }
            if {[dict exists $new $neighbor]} {
                dict lappend partners $instance $neighbor
                continue
            }
            lassign [center $neighbor] x y
            set sums [list [expr {[lindex $sums 0] + $x}] [expr {[lindex $sums 1] + $y}] [expr {[lindex $sums 2] + 1}]]
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                set sums [list [expr {[lindex $sums 0] + $x}] [expr {[lindex $sums 1] + $y}] [expr {[lindex $sums 2] + 1}]]
            }
        }
    }
    dict set anchors $instance $sums
}
set core [$block getCoreArea]
set places [dict create]
foreach instance $added {
    dict set places $instance [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach instance $added {
        lassign [dict get $anchors $instance] x y count
        if {[dict exists $partners $instance]} {
            foreach neighbor [dict get $partners $instance] {
                lassign [dict get $places $neighbor] px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                incr count
            }
        }
        if {$count > 0} {
            dict set places $instance [list [expr {round(double($x) / $count)}] [expr {round(double($y) / $count)}]]
        }
    }
}
foreach instance $added {
    lassign [dict get $places $instance] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$instance getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$instance getMaster] getHeight], $y))}]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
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

# fill goes before the new cells are placed, since the repair after routing may also place cells anywhere.
# finish.tcl lays it again.
remove_fillers

# legal places for the new cells alone
set locked {}
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && ![dict exists $new $instance]} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}
check_placement -verbose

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
# the repair sizes and moves cells, and its legalization shifted a clock buffer and a root gate by up to
# 0.16 um in eco1. The buffers and gates that drive clock nets are held for it, since the tree is frozen.
set tree {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [$driver getPlacementStatus] eq "PLACED"} {
            $driver setPlacementStatus LOCKED
            $driver setDoNotTouch 1
            lappend tree $driver
        }
    }
}
run_hook eco_repair
foreach instance $tree {
    $instance setDoNotTouch 0
    $instance setPlacementStatus PLACED
}

# rerouted long nets can break the antenna rule again, so the route is repeated while any is left
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    route
}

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
    if {$place ne [$instance getLocation]} {
        dict incr counts moved
        puts $listing "moved $name $place [$instance getLocation]"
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
