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

# the complement of a net: the output of an inverter already on it, or of a new one
proc complement {net cell} {
    set found [$::block findNet $net]
    if {$found eq "NULL"} {
        return [gate $cell INVx2 [list A $net]]
    }
    foreach iterm [input_pins $found] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
            return [[output_net [$iterm getInst]] getName]
        }
    }
    return [gate $cell INVx2 [list A $net]]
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
# and 2 above. Gives the high bit inverted, and the low bit as it is or inverted.
proc magnitude_increment {name bits low_master} {
    lassign $bits b0 b1 b2 b3 b4 b5
    set low_zero [gate ${name}_low_zero AND5x1 [list A $b0 B $b1 C $b2 D $b3 E $b4]]
    set high [gate ${name}_high_inverted OR2x2 [list A $b5 B $low_zero]]
    set upper_zero [gate ${name}_upper_zero AND4x1 [list A $b2 B $b3 C $b4 D $b5]]
    set three_or_more [gate ${name}_three_or_more OAI21x1 [list A1 $b0 A2 $b1 B $upper_zero]]
    set low [gate ${name}_low $low_master [list A $three_or_more B $high]]
    return [list $high $low]
}

set engines [llength [lsearch -all -glob [dict keys $registers] {g_engine*.u_syntax_parser.layer}]]
for {set engine 0} {$engine < $engines} {incr engine} {
    set store [format {g_engine[%d].u_engine.u_neighbor_store.} $engine]
    set parser [format {g_engine[%d].u_engine.u_syntax_parser.} $engine]
    set here [format {g_engine\[%d\].u_engine.u_syntax_parser.} $engine]
    set store_here [format {g_engine\[%d\].u_engine.u_neighbor_store.} $engine]

    # flop outputs, each the complement of its register
    set left_absent [[inverted ${store}left_available] getName]
    set top_absent [[inverted ${store}top_available] getName]
    foreach bit {1 2 9 10 11 12 13 14 15 16 17 18 19 20} {
        set left_field($bit) [[inverted ${store}snapshot\[$bit\]] getName]
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        set sum($bit) [[inverted ${store}increments\[$bit\]] getName]
    }
    # the flops' own inverters are in their hold loops and are weak, so the new gates take inverters of
    # their own
    set left_present [gate ${here}left_present INVx3 [list A $left_absent]]
    set top_present [gate ${here}top_present INVx2 [list A $top_absent]]
    set left_type_bit [complement $left_field(2) ${here}left_type_bit]
    set layer_high [gate ${here}layer_increment_high INVx2 [list A $sum(15)]]
    set layer_low [gate ${here}layer_increment_low INVx2 [list A $sum(14)]]

    # the layer is the last select of every result, through buffers of its own so that the layer flop keeps
    # its base load
    set layer_inverted [[inverted ${parser}layer] getName]
    set layer [gate ${here}layer_buffered INVx8 [list A $layer_inverted]]
    set other [gate ${here}layer_other BUFx8 [list A $layer_inverted]]

    # neighbors that match each value of the layer
    # the top record's layer is gone from the base, so it comes from the registered layer sum once the left
    # neighbor's part is known: top layer = sum[1] | sum[0] & !left layer
    set left_1 [gate ${here}left_match_1 NOR2x2 [list A $left_absent B $left_field(1)]]
    set left_0 [gate ${here}left_match_0 AND2x4 [list A $left_present B $left_field(1)]]
    set left_1_inverted [gate ${here}left_match_1_inverted OR2x4 [list A $left_absent B $left_field(1)]]
    set left_0_inverted [gate ${here}left_match_0_inverted NAND2x2 [list A $left_present B $left_field(1)]]
    set top_1 [gate ${here}top_match_1 AO21x2 [list A1 $layer_low A2 $left_1_inverted B $layer_high]]
    set top_1_inverted [gate ${here}top_match_1_inverted OA21x2 [list A1 $sum(14) A2 $left_1 B $sum(15)]]
    set top_0 [gate ${here}top_match_0 OA211x2 [list A1 $sum(14) A2 $left_1 B $sum(15) C $top_present]]
    set top_0_inverted [gate ${here}top_match_0_inverted AO211x2 [list A1 $layer_low A2 $left_1_inverted B $top_absent C $layer_high]]

    # availability of the coded block flag contexts
    set left_kept [gate ${here}left_kept AO22x2 [list A1 $layer A2 $left_1 B1 $other B2 $left_0]]
    set left_dropped [gate ${here}left_dropped AO22x2 [list A1 $layer A2 $left_1_inverted B1 $other B2 $left_0_inverted]]
    set top_kept [gate ${here}top_kept AO22x2 [list A1 $layer A2 $top_1 B1 $other B2 $top_0]]
    set top_dropped [gate ${here}top_dropped AO22x2 [list A1 $layer A2 $top_1_inverted B1 $other B2 $top_0_inverted]]
    redirect [readers ${store}left_available] $left_kept $left_dropped
    redirect [readers ${store}top_available] $top_kept $top_dropped

    # per-neighbor bits of the increments, each one gate from the match and layer nets
    foreach {bit side label} {7 left luma_left0 6 left luma_left2 5 top luma_top0 4 top luma_top1
                              3 top chroma_increment0_top 2 left chroma_increment0_left
                              1 top chroma_increment1_top 0 left chroma_increment1_left} {
        set readers [readers ${store}increments\[$bit\]]
        set true ""
        set false ""
        if {[read_as $readers 1]} {
            set flag [complement $sum($bit) ${here}${label}_flag]
            set true [gate ${here}$label AO33x2 [list A1 $flag A2 [set ${side}_1] A3 $layer \
                B1 $flag B2 [set ${side}_0] B3 $other]]
        }
        if {[read_as $readers 0]} {
            set false [gate ${here}${label}_inverted OA33x2 [list A1 $sum($bit) A2 [set ${side}_1_inverted] A3 $other \
                B1 $sum($bit) B2 [set ${side}_0_inverted] B3 $layer]]
        }
        redirect $readers $true $false
    }

    # top neighbor's own mvd increments
    # the terms next_top_ok ? next_top_record : 0 are the adder's top operand, each one AO or OAI cell that
    # reads the line word's flop and the two shared selects. The new flops load with the enable of
    # top_record[21], whose hold mux is an AO32, and join its clock leaf, as the register loads on advance alone.
    set selects [dict create]
    foreach bit {9 10 11 12 13 14 15 16 17 18 19 20} {
        set line [[inverted ${store}next_top\[$bit\]] getName]
        set found ""
        set queue [list $line]
        while {[llength $queue] && $found eq ""} {
            set queue [lassign $queue net]
            foreach iterm [input_pins [$block findNet $net]] {
                set instance [$iterm getInst]
                set master [[$instance getMaster] getName]
                if {[regexp {^(OA22|OAI22)x} $master]} {
                    lappend operand_cells($engine,$bit) [list $instance [[$iterm getMTerm] getName]]
                    foreach pin {A1 A2 B1 B2} {
                        if {$pin ne [[$iterm getMTerm] getName]} {
                            dict incr selects [[[$instance findITerm $pin] getNet] getName]
                        }
                    }
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend queue [[output_net $instance] getName]
                }
            }
        }
    }
    set shared [lrange [lsort -stride 2 -index 1 -integer -decreasing $selects] 0 3]
    set select_nets [list [lindex $shared 0] [lindex $shared 2]]
    if {[lindex $shared 1] != 12 || [lindex $shared 3] != 12} {
        error "eco1: the top operand's selects of engine $engine are not shared by all twelve bits"
    }
    foreach bit {9 10 11 12 13 14 15 16 17 18 19 20} {
        set term ""
        foreach candidate $operand_cells($engine,$bit) {
            lassign $candidate instance pin
            set pins {}
            foreach other_pin {A1 A2 B1 B2} {
                lappend pins [[[$instance findITerm $other_pin] getNet] getName]
            }
            if {[lindex $select_nets 0] in $pins && [lindex $select_nets 1] in $pins} {
                set term [[output_net $instance] getName]
                # an OA22 of the complements gives the complement of the term, an OAI22 the term
                if {[string match OAI22* [[$instance getMaster] getName]]} {
                    set term [complement $term ${store_here}top_term_${bit}_inverted]
                }
            }
        }
        if {$term eq ""} {
            error "eco1: no adder term for next_top\[$bit\] in engine $engine"
        }
        set top_term($bit) $term
    }
    set model [register ${store}top_record\[21\]]
    set enable_mux [driver [[$model findITerm D] getNet]]
    if {![string match AO32* [[$enable_mux getMaster] getName]]} {
        error "eco1: top_record\[21\] is not loaded through an AO32"
    }
    set enable [[[$enable_mux findITerm A2] getNet] getName]
    set hold [[[$enable_mux findITerm B2] getNet] getName]
    foreach component {0 1} first {9 15} high_index {3 1} low_index {2 0} {
        set bits {}
        for {set bit $first} {$bit < $first + 6} {incr bit} {
            lappend bits $top_term($bit)
        }
        lassign [magnitude_increment ${store_here}top_mvd_$component $bits NAND2x2] high low
        foreach index [list $high_index $low_index] value [list $high $low] {
            set name [format {g_engine\[%d\].u_engine.u_neighbor_store.top_mvd_increments\[%d\]$_DFFE_PP_} $engine $index]
            set next ${store_here}top_mvd_increments_${index}_next
            set top_mvd($index) [flop $name ${store_here}top_mvd_increments_${index}_inverted [list D $next] $model]
            gate $next OAI22x1 [list A1 $hold A2 $value B1 $enable B2 $top_mvd($index)]
        }
    }

    # motion vector increments
    # for each value of the layer, one AO222 of the registered sum, the left and the top increments, selected by
    # the neighbors that match it: both (sum), the left alone, the top alone. The layer picks one last.
    set any_layer [gate ${here}layer_increment_nonzero NAND2x2 [list A $sum(15) B $sum(14)]]
    set both_1 [gate ${here}select_sum_1 NOR2x2 [list A $left_1_inverted B $sum(15)]]
    set left_only_1 [gate ${here}select_left_1 NOR2x2 [list A $left_1_inverted B $layer_high]]
    set top_only_1 [gate ${here}select_top_1 AND2x2 [list A $left_1_inverted B $any_layer]]
    set both_0 [gate ${here}select_sum_0 AND4x2 [list A $left_0 B $top_present C $sum(15) D $sum(14)]]
    set left_only_0 [gate ${here}select_left_0 OA21x2 [list A1 $top_absent A2 $any_layer B $left_0]]
    set left_and_top_absent [gate ${here}left_absent_top_single AND2x2 [list A $left_absent B $sum(14)]]
    set top_only_0 [gate ${here}select_top_0 OA211x2 [list A1 $left_1 A2 $left_and_top_absent B $sum(15) C $top_present]]
    foreach component {0 1} high_bit {11 9} low_bit {10 8} first {9 15} high_index {3 1} low_index {2 0} {
        set left_bits {}
        for {set bit $first} {$bit < $first + 6} {incr bit} {
            lappend left_bits $left_field($bit)
        }
        lassign [magnitude_increment ${here}left_mvd_$component $left_bits AND2x2] left_high_inverted left_low
        set name ${here}mvd_increment_${component}
        set left_high [gate ${name}_left_high INVx2 [list A $left_high_inverted]]
        foreach kind {high low} bit [list $high_bit $low_bit] index [list $high_index $low_index] polarity {0 1} {
            set top [gate ${name}_top_$kind INVx2 [list A $top_mvd($index)]]
            set registered [complement $sum($bit) ${name}_sum_$kind]
            set left [set left_$kind]
            foreach value {0 1} {
                set choice($value) [gate ${name}_${kind}_$value AO222x2 [list A1 [set both_$value] A2 $registered \
                    B1 [set left_only_$value] B2 $left C1 [set top_only_$value] C2 $top]]
            }
            set readers [readers ${store}increments\[$bit\]]
            set true ""
            set false ""
            if {[read_as $readers 1]} {
                set true [gate ${name}_$kind AO22x2 [list A1 $layer A2 $choice(1) B1 $other B2 $choice(0)]]
            }
            if {[read_as $readers 0]} {
                set false [gate ${name}_${kind}_inverted AOI22x1 [list A1 $layer A2 $choice(1) B1 $other B2 $choice(0)]]
            }
            redirect $readers $true $false
        }
    }

    # mb_type's first context for each value of the layer bin
    # the two candidates' index logic shares cells in the base. Candidate 0's is the one that the mvd_x
    # increment also reaches within two cells, since only candidate 0 leads to mvd_x.
    set type_left_1 [gate ${here}type_left_1 NOR2x1 [list A $left_1_inverted B $left_field(2)]]
    set type_left_0 [gate ${here}type_left_0 NOR2x1 [list A $left_0_inverted B $left_field(2)]]
    set top_type_inverted [gate ${here}top_type_inverted OA221x2 [list A1 $sum(12) A2 $left_present B1 $sum(12) B2 $left_type_bit C $sum(13)]]
    set type_top_1 [gate ${here}type_top_1 NOR2x1 [list A $top_1_inverted B $top_type_inverted]]
    set type_top_0 [gate ${here}type_top_0 NOR2x1 [list A $top_0_inverted B $top_type_inverted]]
    set mvd_x {}
    foreach bit {10 11} {
        foreach reader [readers ${store}increments\[$bit\]] {
            lappend mvd_x [[lindex $reader 0] getInst]
        }
    }
    set candidate_0 [downstream $mvd_x 2]
    foreach bit {12 13} kind {low high} true_master {XOR2x2 AND2x2} false_master {XNOR2x2 NAND2x2} {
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
