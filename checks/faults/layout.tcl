source flow/common.tcl
load_stage routed {slow fast} 1
set block [ord::get_db_block]

proc logic_cells {count} {
    set found {}
    foreach instance [$::block getInsts] {
        if {[[$instance getMaster] getType] eq "CORE" && ![string match TAP* [[$instance getMaster] getName]]} {
            lappend found $instance
            if {[llength $found] == $count} {
                break
            }
        }
    }
    return $found
}

# one cell moved onto another, which leaves its wires behind
lassign [logic_cells 2] moved target
$moved setLocation {*}[$target getLocation]
puts "moved [$moved getName] onto [$target getName]"

# one net stripped of its wire
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 2 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "unrouted [$net getName]"
        break
    }
}

# fill and decap cells left off the supplies
clear_global_connect
puts "supply connection rules removed"

save_stage routed
