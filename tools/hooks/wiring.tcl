# laypnr traces each routed net by its metal. A ring of wire on one net leaves the net connected, so rings
# are counted apart from opens, dead ends and joints.
sta::redirect_string_begin
check_wiring -verbose
set listing [sta::redirect_string_end]
puts -nonewline $listing
set faults 0
set rings 0
foreach line [split $listing \n] {
    if {[string match {Loop *} $line]} {
        incr rings
    } elseif {$line ne "" && ![string match {\[*} $line]} {
        incr faults
    }
}
puts $::checks "wiring_faults $faults"
puts $::checks "wiring_rings $rings"
