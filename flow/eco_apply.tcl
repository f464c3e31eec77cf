proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is neither in the base nor among the patch's nets"
    }
    return $net
}

proc find_instance {name} {
    set instance [$::block findInst $name]
    if {$instance eq "NULL"} {
        error "eco: instance $name is not in the base"
    }
    return $instance
}

set touched [dict create]

# new nets
foreach name [dict get $patch nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: new net $name exists in the base"
    }
    odb::dbNet_create $block $name
}

# new cells
# plain flops come in as their scan twins, as the scan swap stage made every base flop
set added {}
set new [dict create]
set flops {}
foreach cell [dict get $patch cells] {
    set master_name [dict get $cell master]
    set flop [dict exists $cell clock]
    foreach pair $::env(SCAN_TWINS) {
        lassign [split $pair :] plain scan
        if {[string match ${plain}_* $master_name] && $flop} {
            set master_name $scan[string range $master_name [string length $plain] end]
        }
    }
    if {$flop != [string match SDF* $master_name] || [string match DFF* $master_name]} {
        error "eco: [dict get $cell name] ($master_name) is a flop without a scan twin or clock, or a clock on a gate"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name for [dict get $cell name]"
    }
    if {[string match ICG* $master_name]} {
        error "eco: [dict get $cell name] would be a new clock gate"
    }
    foreach barred $::env(ECO_DONT_USE) {
        if {[string match $barred $master_name]} {
            error "eco: [dict get $cell name] ($master_name) is a cell that late changes do not place"
        }
    }
    set instance [odb::dbInst_create $block $master [dict get $cell name]]
    if {$instance eq "NULL"} {
        error "eco: instance [dict get $cell name] exists in the base"
    }
    dict for {pin name} [dict get $cell pins] {
        set iterm [$instance findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        set net [find_net $name]
        $iterm connect $net
        dict set touched $name $net
    }
    lappend added $instance
    dict set new $instance 1
    if {$flop} {
        lappend flops [list $instance [dict get $cell clock]]
    }
}

# reconnections
foreach change [dict get $patch reconnect] {
    set iterm [[find_instance [dict get $change instance]] findITerm [dict get $change pin]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    set net [find_net [dict get $change net]]
    $iterm connect $net
    dict set touched [$net getName] $net
}

# base chains in shift order
set chains [dict create]
set chain_of [dict create]
set listing [open $::env(BASE_BUILD)/reports/scan_chains.txt]
while {[gets $listing line] >= 0} {
    if {[regexp {^(\d+) (\S+)$} $line whole chain name]} {
        dict lappend chains $chain $name
        dict set chain_of $name $chain
    }
}
close $listing

# swept cells
# a swept scan flop leaves its chain, which closes over the gap
foreach name [dict get $patch remove] {
    set instance [find_instance $name]
    if {[dict exists $chain_of $name]} {
        set chain [dict get $chain_of $name]
        set order [dict get $chains $chain]
        set index [lsearch -exact $order $name]
        set scan_in [[$instance findITerm SI] getNet]
        set next [lindex $order [expr {$index + 1}]]
        if {$next eq ""} {
            error "eco: $name ends chain $chain and cannot be swept"
        }
        set next_in [[find_instance $next] findITerm SI]
        dict set touched [[$next_in getNet] getName] [$next_in getNet]
        $next_in disconnect
        $next_in connect $scan_in
        dict set chains $chain [lreplace $order $index $index]
        dict unset chain_of $name
    }
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
    odb::dbInst_destroy $instance
}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "eco $revision: [llength $added] cells added ([llength $flops] flops), [llength [dict get $patch reconnect]] pins reconnected, [llength [dict get $patch remove]] cells swept"
