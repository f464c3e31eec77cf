# eco1 as an edit of the routed base netlist, sourced by the layout step on the base database. Nets and pins
# are found from the registers' RTL names, because synthesis numbered the rest.

set block [ord::get_db_block]

# registers by RTL name, without the suffix of their synthesized kind
set registers [dict create]
foreach instance [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} [string map {\\ {}} [$instance getName]] whole name]} {
        dict set registers $name $instance
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco1: no register $name in the base"
    }
    return [dict get $::registers $name]
}

# a flop holds its value inverted on QN
proc inverted {name} {
    return [[[register $name] findITerm QN] getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco1: net [$net getName] has no driver"
}

proc output_net {instance} {
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# a cell of the register's own hold loop drives its D pin, directly or through one more cell
proc hold_loop {instance d_net} {
    set out [output_net $instance]
    if {$out eq $d_net} {
        return 1
    }
    foreach iterm [input_pins $out] {
        if {[output_net [$iterm getInst]] eq $d_net} {
            return 1
        }
    }
    return 0
}

# pins that read a register outside its hold loop, each with 1 where it reads the value and 0 where it reads
# the complement. Inverters and buffers that also feed the hold loop are looked through, and scan inputs and
# buffers that drive only scan inputs are left out.
proc readers {name} {
    set flop [register $name]
    set d_net [[$flop findITerm D] getNet]
    set found {}
    set queue [list [list [[$flop findITerm QN] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net value
        foreach iterm [input_pins $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            if {[regexp {^(INV|BUF)} $master]} {
                set out [output_net $instance]
                set scan_only 1
                set feeds_loop 0
                foreach load [input_pins $out] {
                    if {[[$load getMTerm] getName] ne "SI"} {
                        set scan_only 0
                    }
                    if {[hold_loop [$load getInst] $d_net]} {
                        set feeds_loop 1
                    }
                }
                if {$scan_only} {
                    continue
                }
                if {$feeds_loop} {
                    lappend queue [list $out [expr {[string match INV* $master] ? !$value : $value}]]
                    continue
                }
            } elseif {[hold_loop $instance $d_net]} {
                continue
            }
            lappend found [list $iterm $value]
        }
    }
    if {![llength $found]} {
        error "eco1: nothing outside the hold loop reads $name"
    }
    return $found
}

proc read_as {readers value} {
    foreach reader $readers {
        if {[lindex $reader 1] == $value} {
            return 1
        }
    }
    return 0
}

# the register's value as a net: the output of an inverter already on its QN, or of a new one
proc value_of {name cell} {
    foreach iterm [input_pins [inverted $name]] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
            return [[output_net [$iterm getInst]] getName]
        }
    }
    return [gate $cell INVx1 [list A [[inverted $name] getName]]]
}

# the patch
set cells {}
set nets {}
set reconnect {}

# a new gate of the kit's LVT library drives the new net `name` on Y. Its own name differs from the net's,
# because a netlist reader may refuse a cell and a wire of one name.
proc gate {name master inputs} {
    lappend ::nets $name
    lappend ::cells [dict create name ${name}_driver master ${master}_ASAP7_75t_L pins [dict create {*}$inputs Y $name]]
    return $name
}

# a new flop comes in as the plain twin of its scan flop and joins the clock leaf and chain of its model
proc flop {name output inputs model} {
    lappend ::nets $output
    lappend ::cells [dict create name $name master DFFHQNx1_ASAP7_75t_L \
        pins [dict create {*}$inputs QN $output] clock [dict create pin CLK like [$model getName]]]
    return $output
}

proc move {iterm net} {
    lappend ::reconnect [dict create instance [[$iterm getInst] getName] pin [[$iterm getMTerm] getName] net $net]
}

# readers of the value take `true`, readers of the complement take `false`
proc redirect {readers true false} {
    foreach reader $readers {
        lassign $reader iterm value
        move $iterm [expr {$value ? $true : $false}]
    }
}

# cells that a net reaches through at most `depth` cells
proc downstream {instances depth} {
    set reached $instances
    set front $instances
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach instance $front {
            foreach iterm [input_pins [output_net $instance]] {
                lappend next [$iterm getInst]
            }
        }
        set reached [concat $reached $next]
        set front $next
    }
    return $reached
}

# readers on candidate 0's index logic move to the nets of candidate 0, the others to those of candidate 1.
# A reader whose cell feeds both is copied, and the copy drives candidate 1's loads.
proc split_candidates {readers nets_0 nets_1 cone} {
    foreach reader $readers {
        lassign $reader iterm value
        set net_0 [lindex $nets_0 $value]
        set net_1 [lindex $nets_1 $value]
        set instance [$iterm getInst]
        set loads_1 {}
        set loads_0 0
        foreach load [input_pins [output_net $instance]] {
            if {[$load getInst] in $cone} {
                incr loads_0
            } else {
                lappend loads_1 $load
            }
        }
        if {![llength $loads_1]} {
            move $iterm $net_0
        } elseif {!$loads_0} {
            move $iterm $net_1
        } else {
            set copy [$instance getName]_candidate_1
            set pins [dict create]
            foreach other [$instance getITerms] {
                if {[$other isInputSignal]} {
                    dict set pins [[$other getMTerm] getName] [[$other getNet] getName]
                } elseif {[$other isOutputSignal]} {
                    dict set pins [[$other getMTerm] getName] $copy
                }
            }
            dict set pins [[$iterm getMTerm] getName] $net_1
            lappend ::nets $copy
            lappend ::cells [dict create name ${copy}_driver master [[$instance getMaster] getName] pins $pins]
            foreach load $loads_1 {
                move $load $copy
            }
            move $iterm $net_0
        }
    }
}

# the 6-bit increment of a motion vector magnitude, from the complements of its bits: 0 below 3, 1 up to 32
# and 2 above. Gives the high bit inverted and the low bit as it is.
proc magnitude_increment {name bits} {
    lassign $bits b0 b1 b2 b3 b4 b5
    set low_zero [gate ${name}_low_zero AND5x1 [list A $b0 B $b1 C $b2 D $b3 E $b4]]
    set high [gate ${name}_high_inverted OR2x2 [list A $b5 B $low_zero]]
    set upper_zero [gate ${name}_upper_zero AND4x1 [list A $b2 B $b3 C $b4 D $b5]]
    set three_or_more [gate ${name}_three_or_more OAI21x1 [list A1 $b0 A2 $b1 B $upper_zero]]
    set low [gate ${name}_low AND2x2 [list A $three_or_more B $high]]
    return [list $high $low]
}

set engines [llength [lsearch -all -glob [dict keys $registers] {g_engine*.u_syntax_parser.layer}]]
for {set engine 0} {$engine < $engines} {incr engine} {
    set store [format {g_engine[%d].u_engine.u_neighbor_store.} $engine]
    set parser [format {g_engine[%d].u_engine.u_syntax_parser.} $engine]
    set here [format {g_engine\[%d\].u_engine.u_syntax_parser.} $engine]
    set store_here [format {g_engine\[%d\].u_engine.u_neighbor_store.} $engine]
    # the new gates read the availability and layer flops through buffers of their own, so that the base's
    # paths from these flops keep their load
    set left_absent [gate ${here}left_absent BUFx4 [list A [[inverted ${store}left_available] getName]]]
    set top_absent [gate ${here}top_absent BUFx4 [list A [[inverted ${store}top_available] getName]]]
    foreach bit {1 2 9 10 11 12 13 14 15 16 17 18 19 20} {
        set left_field($bit) [[inverted ${store}snapshot\[$bit\]] getName]
    }
    for {set bit 8} {$bit < 16} {incr bit} {
        set sum($bit) [[inverted ${store}increments\[$bit\]] getName]
    }
    set layer_inverted [gate ${here}layer_inverted BUFx4 [list A [[inverted ${parser}layer] getName]]]

    # neighbors of the same layer
    # the top record's layer and mb_type bits are gone from the base, so they come from the registered sums
    # once the left neighbor's part is known. Each neighbor is compared with the layer by one XOR, since the
    # increments feed the context select of the same cycle and every level counts there.
    set left_layer [gate ${here}left_layer NOR2x1 [list A $left_absent B $left_field(1)]]
    set left_type [gate ${here}left_type NOR2x1 [list A $left_absent B $left_field(2)]]
    set top_layer [gate ${here}top_layer OAI21x1 [list A1 $sum(14) A2 $left_layer B $sum(15)]]
    set top_layer_inverted [gate ${here}top_layer_inverted OA21x2 [list A1 $sum(14) A2 $left_layer B $sum(15)]]
    set top_type_inverted [gate ${here}top_type_inverted OA21x2 [list A1 $sum(12) A2 $left_type B $sum(13)]]
    set left_other [gate ${here}left_other_layer XOR2x1 [list A $left_field(1) B $layer_inverted]]
    set top_other [gate ${here}top_other_layer XNOR2x1 [list A $top_layer B $layer_inverted]]
    set left_kept [gate ${here}left_kept NOR2x1 [list A $left_absent B $left_other]]
    set left_dropped [gate ${here}left_dropped OR2x2 [list A $left_absent B $left_other]]
    set top_kept [gate ${here}top_kept AOI21x1 [list A1 $layer_inverted A2 $top_absent B $top_other]]
    set top_dropped [gate ${here}top_dropped AO21x1 [list A1 $layer_inverted A2 $top_absent B $top_other]]

    # availability of the coded block flag contexts
    redirect [readers ${store}left_available] $left_kept $left_dropped
    redirect [readers ${store}top_available] $top_kept $top_dropped

    # per-neighbor bits of the increments
    foreach {bit side label} {7 left luma_left0 6 left luma_left2 5 top luma_top0 4 top luma_top1
                              3 top chroma_increment0_top 2 left chroma_increment0_left
                              1 top chroma_increment1_top 0 left chroma_increment1_left} {
        set flag [[inverted ${store}increments\[$bit\]] getName]
        if {$side eq "left"} {
            set masters {NOR3x1 OR3x1}
            set inputs [list A $flag B $left_absent C $left_other]
        } else {
            set masters {AOI211x1 AO211x2}
            set inputs [list A1 $layer_inverted A2 $top_absent B $flag C $top_other]
        }
        set readers [readers ${store}increments\[$bit\]]
        set true ""
        set false ""
        if {[read_as $readers 1]} {
            set true [gate ${here}$label [lindex $masters 0] $inputs]
        }
        if {[read_as $readers 0]} {
            set false [gate ${here}${label}_inverted [lindex $masters 1] $inputs]
        }
        redirect $readers $true $false
    }

    # magnitudes of the top neighbor
    # synthesis removed top_record[20:9], which the top-only increment reads, so those flops come back with the
    # enable and the line-or-bottom select of top_record[21]
    set model [register ${store}top_record\[21\]]
    set enable_mux [driver [[$model findITerm D] getNet]]
    set data_mux [driver [[$enable_mux findITerm A1] getNet]]
    if {![string match AO32* [[$enable_mux getMaster] getName]] || ![string match AO32* [[$data_mux getMaster] getName]]} {
        error "eco1: top_record\[21\] is not loaded through two AO32 cells"
    }
    set enable [[[$enable_mux findITerm A2] getNet] getName]
    set hold [[[$enable_mux findITerm B2] getNet] getName]
    set bottom_select [[[$data_mux findITerm A1] getNet] getName]
    set line_select [[[$data_mux findITerm B2] getNet] getName]
    for {set bit 9} {$bit < 21} {incr bit} {
        set bottom [[inverted [format {%smvd_%s_clamped[%d]} $parser [expr {$bit < 15 ? "x" : "y"}] [expr {($bit - 9) % 6}]]] getName]
        set line [[inverted ${store}next_top\[$bit\]] getName]
        set name [format {g_engine\[%d\].u_engine.u_neighbor_store.top_record\[%d\]$_DFFE_PP_} $engine $bit]
        set loaded [gate ${store_here}top_record_${bit}_loaded_inverted OA22x2 [list A1 $line_select A2 $bottom B1 $bottom_select B2 $line]]
        set next ${store_here}top_record_${bit}_next
        set top_field($bit) [flop $name ${store_here}top_record_${bit}_inverted [list D $next] $model]
        gate $next OAI22x1 [list A1 $hold A2 $loaded B1 $enable B2 $top_field($bit)]
    }

    # motion vector increments
    # the registered sum when both neighbors are kept, the left or top magnitude alone, or zero, selected last
    # by the top neighbor. The high bits are read inverted and the low bits as they are.
    foreach component {0 1} high_bit {11 9} low_bit {10 8} first {9 15} {
        set left_bits {}
        set top_bits {}
        for {set bit $first} {$bit < $first + 6} {incr bit} {
            lappend left_bits $left_field($bit)
            lappend top_bits $top_field($bit)
        }
        lassign [magnitude_increment ${here}left_mvd_$component $left_bits] left_high left_low
        lassign [magnitude_increment ${here}top_mvd_$component $top_bits] top_high top_low
        set name ${here}mvd_increment_${component}
        set sum_low [value_of ${store}increments\[$low_bit\] ${name}_sum_low]
        set top_kept_low [gate ${name}_low_top_kept AO22x1 [list A1 $left_kept A2 $sum_low B1 $left_dropped B2 $top_low]]
        set top_dropped_low [gate ${name}_low_top_dropped AND2x2 [list A $left_kept B $left_low]]
        set low [gate ${name}_low AO22x1 [list A1 $top_kept A2 $top_kept_low B1 $top_dropped B2 $top_dropped_low]]
        set top_kept_high [gate ${name}_high_top_kept_inverted AO22x1 [list A1 $left_kept A2 $sum($high_bit) B1 $left_dropped B2 $top_high]]
        set top_dropped_high [gate ${name}_high_top_dropped_inverted OR2x2 [list A $left_dropped B $left_high]]
        set high [gate ${name}_high_inverted AO22x1 [list A1 $top_kept A2 $top_kept_high B1 $top_dropped B2 $top_dropped_high]]
        foreach bit [list $high_bit $low_bit] {
            foreach reader [readers ${store}increments\[$bit\]] {
                lassign $reader iterm value
                if {$value != ($bit == $low_bit)} {
                    error "eco1: increments\[$bit\] read in the polarity that the edit does not make"
                }
                move $iterm [expr {$value ? $low : $high}]
            }
        }
    }

    # mb_type's first context for each value of the layer bin
    # the two candidates' index logic shares cells in the base. Candidate 0's is the one that the mvd_x
    # increment also reaches within two cells, since only candidate 0 leads to mvd_x.
    set type_left_1 [gate ${here}type_left_1 NOR3x1 [list A $left_absent B $left_field(1) C $left_field(2)]]
    set type_left_0 [gate ${here}type_left_0 XOR2x1 [list A $left_type B $type_left_1]]
    set type_top_1 [gate ${here}type_top_1 NOR2x1 [list A $top_layer_inverted B $top_type_inverted]]
    set type_top_0 [gate ${here}type_top_0 NOR3x1 [list A $top_absent B $top_layer C $top_type_inverted]]
    set mvd_x {}
    foreach bit {10 11} {
        foreach reader [readers ${store}increments\[$bit\]] {
            lappend mvd_x [[lindex $reader 0] getInst]
        }
    }
    set candidate_0 [downstream $mvd_x 2]
    foreach bit {12 13} kind {low high} true_master {XOR2x1 AND2x2} false_master {XNOR2x1 NAND2x2} {
        set readers [readers ${store}increments\[$bit\]]
        foreach value {0 1} {
            set nets_$value {"" ""}
            foreach polarity {0 1} master [list $false_master $true_master] suffix {_inverted ""} {
                if {[read_as $readers $polarity]} {
                    lset nets_$value $polarity [gate ${here}first_type_${value}_${kind}$suffix $master \
                        [list A [set type_left_$value] B [set type_top_$value]]]
                }
            }
        }
        split_candidates $readers $nets_0 $nets_1 $candidate_0
    }
}

set patch [dict create revision eco1 cells $cells nets $nets reconnect $reconnect remove {}]
set flops 0
foreach cell $cells {
    incr flops [dict exists $cell clock]
}
puts "eco1 edit: [llength $cells] cells ($flops flops), [llength $nets] nets, [llength $reconnect] pins reconnected"
