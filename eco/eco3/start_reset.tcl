# the dispatcher's fix of a fabric reset at a slice start, as an edit of the routed base netlist. It appends to
# the edit's lists of new cells, new nets and moved pins (::cells, ::nets, ::reconnect), so that eco1 carries it
# beside its own.
#
# In the base each busy bit's next state is the inverse of an OA33 of two terms, rst | done | !busy, which
# holds or clears the bit, and rst | !start | !select, which sets it. Every source of the change is in the
# base on an inverted pin: fabric_rst is the inverter in front of it, and header_pending, target_select and
# done_stage have their flops' QN. The set term's !start takes fabric_rst through an OR2 shared by the four
# bits, and the hold term's done becomes done | (fabric_rst & header_pending & target_select), an OAI21 of
# each bit on an OR2 of !fabric_rst and !header_pending, six cells in all. Each cell, pin and driver is
# checked before use.

proc start_reset_fail {message} {
    error "start-reset fix: $message"
}

# registers by RTL name, without the suffix of their synthesized kind
proc start_reset_register {name} {
    if {![info exists ::start_reset_registers]} {
        set ::start_reset_registers [dict create]
        foreach instance [$::block getInsts] {
            if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} [string map {\\ {}} [$instance getName]] whole rtl_name]} {
                dict set ::start_reset_registers $rtl_name $instance
            }
        }
    }
    if {![dict exists $::start_reset_registers $name]} {
        start_reset_fail "no register $name in the base"
    }
    set instance [dict get $::start_reset_registers $name]
    if {![string match SDFH* [[$instance getMaster] getName]]} {
        start_reset_fail "$name is a [[$instance getMaster] getName], not a scan flop"
    }
    return $instance
}

proc start_reset_net {instance pin} {
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        start_reset_fail "pin $pin of [$instance getName] is not connected"
    }
    return [$iterm getNet]
}

proc start_reset_driver {net master} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set instance [$iterm getInst]
            if {![string match $master [[$instance getMaster] getName]]} {
                start_reset_fail "[$net getName] is driven by a [[$instance getMaster] getName], not a $master"
            }
            return $instance
        }
    }
    start_reset_fail "[$net getName] has no driver"
}

# the pin of an instance that reads a net, which must be exactly one
proc start_reset_reader {instance net} {
    set found {}
    foreach iterm [$instance getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            lappend found [[$iterm getMTerm] getName]
        }
    }
    if {[llength $found] != 1} {
        start_reset_fail "[$instance getName] reads [$net getName] on [llength $found] pins"
    }
    return [lindex $found 0]
}

proc start_reset_fix {} {
    set here u_dispatcher.

    # fabric_rst, from fabric_rst_seen's D = rst | fabric_rst, which reads the rst net of busy[0]
    set seen_input [start_reset_driver [start_reset_net [start_reset_register ${here}fabric_rst_seen] D] OR2*]
    set reset [start_reset_net [start_reset_register ${here}busy\[0\]] D]
    set reset [start_reset_net [start_reset_driver [start_reset_net [start_reset_driver $reset INV*] A] OA33*] A1]
    set fabric_rst {}
    foreach pin {A B} {
        if {[start_reset_net $seen_input $pin] ne $reset} {
            lappend fabric_rst [start_reset_net $seen_input $pin]
        }
    }
    if {[llength $fabric_rst] != 1} {
        start_reset_fail "fabric_rst_seen's OR2 does not read rst and one other net"
    }
    set fabric_rst [lindex $fabric_rst 0]
    set fabric_rst_inverted [start_reset_net [start_reset_driver $fabric_rst INV*] A]
    set pending_inverted [start_reset_net [start_reset_register ${here}header_pending] QN]

    set cancel_inverted ${here}start_reset_cancel_inverted
    set start_held ${here}start_reset_start_held
    lappend ::nets $cancel_inverted $start_held
    lappend ::cells [dict create name ${cancel_inverted}_driver master OR2x2_ASAP7_75t_L \
        pins [dict create A [$fabric_rst_inverted getName] B [$pending_inverted getName] Y $cancel_inverted]]

    set start_inverted {}
    for {set engine 0} {$engine < 4} {incr engine} {
        set flop [start_reset_register ${here}busy\[$engine\]]
        set next [start_reset_driver [start_reset_net [start_reset_driver [start_reset_net $flop D] INV*] A] OA33*]
        if {[start_reset_net $next A1] ne [start_reset_net $next B1]} {
            start_reset_fail "[$next getName] does not read one reset net on A1 and B1"
        }

        # the hold term reads the busy bit's own QN and done, the set term !start and !select
        set busy_inverted [start_reset_net $flop QN]
        set done_inverted [start_reset_net [start_reset_register done_stage\[$engine\]] QN]
        set hold_term {}
        foreach term {A B} {
            set term_nets [list [start_reset_net $next ${term}2] [start_reset_net $next ${term}3]]
            if {$busy_inverted in $term_nets} {
                set hold_term $term
                set done [lindex [lsearch -inline -all -not -exact $term_nets $busy_inverted] 0]
            } else {
                set set_nets $term_nets
            }
        }
        if {$hold_term eq "" || ![info exists set_nets]} {
            start_reset_fail "[$next getName] has no hold term and set term"
        }
        if {[start_reset_net [start_reset_driver $done INV*] A] ne $done_inverted} {
            start_reset_fail "[$done getName] on [$next getName] is not the inverse of done_stage\[$engine\]"
        }
        set done_pin [start_reset_reader $next $done]

        # !start is the set-term net that every busy bit reads
        if {$engine == 0} {
            set start_inverted $set_nets
        } else {
            set common {}
            foreach net $start_inverted {
                if {$net in $set_nets} {
                    lappend common $net
                }
            }
            set start_inverted $common
        }
        lappend start_pins $next
        unset set_nets

        set select_inverted [start_reset_net [start_reset_register ${here}target_select\[$engine\]] QN]
        set release ${here}start_reset_release_$engine
        lappend ::nets $release
        lappend ::cells [dict create name ${release}_driver master OAI21x1_ASAP7_75t_L \
            pins [dict create A1 $cancel_inverted A2 [$select_inverted getName] B [$done_inverted getName] Y $release]]
        lappend ::reconnect [dict create instance [$next getName] pin $done_pin net $release]
    }

    if {[llength $start_inverted] != 1} {
        start_reset_fail "the busy bits share [llength $start_inverted] set-term nets, not one"
    }
    set start_inverted [lindex $start_inverted 0]
    lappend ::cells [dict create name ${start_held}_driver master OR2x2_ASAP7_75t_L \
        pins [dict create A [$start_inverted getName] B [$fabric_rst getName] Y $start_held]]
    foreach next $start_pins {
        lappend ::reconnect [dict create instance [$next getName] pin [start_reset_reader $next $start_inverted] \
            net $start_held]
    }
}
