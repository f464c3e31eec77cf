source flow/common.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set instance [$driver getInst]
        set cell [[$instance getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$instance findITerm CLK] getNet]
        } elseif {[string match BUF* $cell] || [string match INV* $cell] || [string match HB* $cell]} {
            set net [[$instance findITerm A] getNet]
        } else {
            return ""
        }
    }
}

proc position {instance} {
    lassign [$instance getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# flops by clock
set flops [dict create fabric_clk {} clk {}]
foreach instance [$block getInsts] {
    if {![string match SDFH* [[$instance getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$instance findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
        error "scan flop [$instance getName] is clocked from '$port'"
    }
    dict lappend flops $port $instance
}

# each group is walked up its west half and down its east half, so both ends of a chain lie on the south edge
# where its pins are.
proc snake {instances} {
    set xs [lsort -real [lmap instance $instances {lindex [position $instance] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach instance $instances {
        lassign [position $instance] x y
        if {$x < $middle} {
            lappend up [list $y $instance]
        } else {
            lappend down [list $y $instance]
        }
    }
    set order [lmap item [lsort -real -index 0 $up] {lindex $item 1}]
    foreach item [lsort -real -decreasing -index 0 $down] {
        lappend order [lindex $item 1]
    }
    return $order
}

# chains 1 and up take the clk flops in vertical stripes of equal count, west to east, matched to their pins
# in the same order
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_x [lsort -real -index 0 [lmap instance [dict get $flops clk] {list [lindex [position $instance] 0] $instance}]]
set total [llength $by_x]
set pins {}
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found x
    lappend pins [list $x $chain]
}
set chains [dict create 0 [snake [dict get $flops fabric_clk]]]
set stripe 0
foreach pin [lsort -integer -index 0 $pins] {
    set first [expr {$stripe * $total / $core_chains}]
    set last [expr {($stripe + 1) * $total / $core_chains - 1}]
    dict set chains [lindex $pin 1] [snake [lmap item [lrange $by_x $first $last] {lindex $item 1}]]
    incr stripe
}

# synthesis drives the tied scan outputs through buffers from a shared tie net. Once a port moves to its
# chain, that logic drives nothing, and a buffer left on a net named after the port reads as a second driver.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set busy 0
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set busy 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$busy} {
            continue
        }
        puts "scan stitch: [$driver getName] drives nothing and is removed"
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

# stitch
# the flop that drives scan_out must not be a synchronizer first stage, whose output may be metastable.
set listing [open [report_file scan_chains.txt] w]
dict for {chain order} $chains {
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        set first_stage 0
        foreach pattern $::env(SYNC_FIRST_STAGE) {
            if {[string match $pattern [[lindex $order $index] getName]]} {
                set first_stage 1
            }
        }
        if {!$first_stage} {
            break
        }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    set net [port_net "scan_in\[$chain\]"]
    foreach instance $order {
        [$instance findITerm SI] connect $net
        set output [$instance findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$instance getName]_scan"]
            $output connect $net
        }
        puts $listing "$chain [$instance getName]"
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {$tied ne "NULL"} {
        remove_unloaded $tied
    }
    puts "scan chain $chain: [llength $order] flops"
}
close $listing

save_stage stitched
