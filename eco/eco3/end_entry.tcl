# the end-entry fix of every engine, as an edit of the routed base netlist. It appends to the edit's lists of
# new cells, new nets and moved pins (::cells, ::nets, ::reconnect), so that eco1 carries it beside its own.
#
# Synthesis of the patched RTL changes one net of each engine. The patch generated from it gives pins C of
# _25326_ and A1 and B1 of _25333_, which read _11582_ in the base, the net
#   _11582_ | !_03193_ | (net_b & (state[0] | state[1]))
# with net_b on pin A2 of _25326_, in four cells. _11582_ is a NAND2 of two nets and net_b the output of an
# inverter, so the same net is the NAND2 of an AND3 of those two nets and _03193_ with an AO21 of the state
# register's QN pins and the inverter's input. A NAND4 would save a cell, but the design bars the kit's xp
# cells, which include every NAND4. The names are those of the frozen base database, and each cell, pin and
# driver is checked before use.

proc end_entry_fail {message} {
    error "end-entry fix: $message"
}

proc end_entry_instance {name master} {
    set instance [$::block findInst $name]
    if {$instance eq "NULL"} {
        end_entry_fail "no instance $name in the base"
    }
    if {![string match $master [[$instance getMaster] getName]]} {
        end_entry_fail "$name is a [[$instance getMaster] getName], not a $master"
    }
    return $instance
}

proc end_entry_net {instance pin} {
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        end_entry_fail "pin $pin of [$instance getName] is not connected"
    }
    return [$iterm getNet]
}

proc end_entry_driver {net master} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set instance [$iterm getInst]
            if {![string match $master [[$instance getMaster] getName]]} {
                end_entry_fail "[$net getName] is driven by a [[$instance getMaster] getName], not a $master"
            }
            return $instance
        }
    }
    end_entry_fail "[$net getName] has no driver"
}

proc end_entry_fix {} {
    for {set engine 0} {$engine < 4} {incr engine} {
        set here [format {g_engine\[%d\].u_engine.} $engine]

        set select [end_entry_instance ${here}_25326_ AO221x1_*]
        set hold [end_entry_instance ${here}_25333_ AO32x1_*]
        set override [end_entry_net $select C]
        if {[$override getName] ne "${here}_11582_"} {
            end_entry_fail "pin C of [$select getName] is on [$override getName]"
        }
        foreach pin {A1 B1} {
            if {[end_entry_net $hold $pin] ne $override} {
                end_entry_fail "pin $pin of [$hold getName] is not on the override"
            }
        }

        # the override's own NAND2, and the inverter on the select's A2
        set nand [end_entry_driver $override NAND2*]
        set net_b [end_entry_net $select A2]
        set inverter [end_entry_driver $net_b INV*]
        set net_b_inverted [end_entry_net $inverter A]

        # the state register's bits, inverted on QN
        set state_1 [end_entry_net [end_entry_instance "${here}state\\\[1\\\]\$_SDFFE_PP0P_" SDFH*] QN]
        set state_0 [end_entry_net [end_entry_instance "${here}state\\\[0\\\]\$_SDFFE_PP0P_" SDFH*] QN]

        set finish [$::block findNet ${here}_03193_]
        if {$finish eq "NULL"} {
            end_entry_fail "no net ${here}_03193_ in the base"
        }
        end_entry_driver $finish OR4*

        set sum ${here}end_entry_sum
        set product ${here}end_entry_product
        set keep ${here}end_entry_override
        lappend ::nets $sum $product $keep
        lappend ::cells [dict create name ${sum}_driver master AO21x1_ASAP7_75t_L \
            pins [dict create A1 [$state_1 getName] A2 [$state_0 getName] B [$net_b_inverted getName] Y $sum]]
        lappend ::cells [dict create name ${product}_driver master AND3x1_ASAP7_75t_L \
            pins [dict create A [[end_entry_net $nand A] getName] B [[end_entry_net $nand B] getName] \
                C [$finish getName] Y $product]]
        lappend ::cells [dict create name ${keep}_driver master NAND2x1_ASAP7_75t_L \
            pins [dict create A $product B $sum Y $keep]]
        lappend ::reconnect [dict create instance [$select getName] pin C net $keep]
        lappend ::reconnect [dict create instance [$hold getName] pin A1 net $keep]
        lappend ::reconnect [dict create instance [$hold getName] pin B1 net $keep]
    }
}
