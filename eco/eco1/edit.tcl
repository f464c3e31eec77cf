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

proc pin_net {instance pin} {
    return [[$instance findITerm $pin] getNet]
}

proc master_of {instance} {
    return [[$instance getMaster] getName]
}

# the net behind inverters and buffers, with the count of inverters passed modulo 2
proc source_of {net} {
    set parity 0
    for {set step 0} {$step < 4} {incr step} {
        set cell ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set cell [$iterm getInst]
            }
        }
        if {$cell eq "" || ![regexp {^(INV|BUF|HB)} [master_of $cell]]} {
            break
        }
        if {[string match INV* [master_of $cell]]} {
            set parity [expr {!$parity}]
        }
        set net [pin_net $cell A]
    }
    return [list $net $parity]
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

# the pin of the register's load mux that takes the held value, with 1 where it reads the value and 0 where it
# reads the complement
proc hold_pin {name} {
    set flop [register $name]
    set mux [driver [pin_net $flop D]]
    set own [inverted $name]
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [source_of [$iterm getNet]] net parity
        if {$net eq $own} {
            return [list $iterm $parity]
        }
    }
    error "eco1: the load mux of $name does not read the register"
}

# pins that read a register outside its hold loop, each with 1 where it reads the value and 0 where it reads
# the complement. Inverters and buffers that also feed the hold loop are looked through, and scan inputs and
# buffers that drive only scan inputs are left out.
proc readers {name} {
    set flop [register $name]
    set d_net [pin_net $flop D]
    set found {}
    set queue [list [list [inverted $name] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net value
        foreach iterm [input_pins $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            set instance [$iterm getInst]
            set master [master_of $instance]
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

# the complement of a net: the output of an inverter already on it, or of a new one
proc complement {net cell} {
    set found [$::block findNet $net]
    if {$found eq "NULL"} {
        return [gate $cell INVx2 [list A $net]]
    }
    foreach iterm [input_pins $found] {
        if {[string match INV* [master_of [$iterm getInst]]]} {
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

# readers on candidate 0's index logic keep their net, the others move to candidate 1's net. A reader whose
# cell feeds both is copied, and the copy drives candidate 1's loads.
proc split_candidates {readers net_1 cone} {
    foreach reader $readers {
        lassign $reader iterm value
        if {$value} {
            error "eco1: a reader of mb_type's increment takes the value, not the complement"
        }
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
            continue
        }
        if {!$loads_0} {
            move $iterm $net_1
            continue
        }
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
        lappend ::cells [dict create name ${copy}_driver master [master_of $instance] pins $pins]
        foreach load $loads_1 {
            move $load $copy
        }
    }
}

# the increment of a magnitude clamped to 33: 2 for 33, 1 from 3 to 32, 0 below 3. Gives the high bit inverted
# and the low bit as it is.
proc clamped_from_complements {name bits} {
    lassign $bits b0 b1 b2 b3 b4 b5
    set high [gate ${name}_high_inverted OR2x2 [list A $b5 B $b0]]
    set upper_zero [gate ${name}_upper_zero AND4x1 [list A $b2 B $b3 C $b4 D $b5]]
    set three [gate ${name}_three_or_more OAI21x1 [list A1 $b0 A2 $b1 B $upper_zero]]
    set low [gate ${name}_low AND2x2 [list A $three B $high]]
    return [list $high $low]
}

# the same from the adder's top operand, whose terms come as the complement for bits 0, 2, 4 and as the value
# for bits 1, 3, 5. Gives both bits inverted.
proc clamped_from_terms {name terms} {
    lassign $terms b0_inverted b1 b2_inverted b3 b4_inverted b5
    set b0 [complement $b0_inverted ${name}_bit_0]
    set high [gate ${name}_high_inverted NAND2x2 [list A $b5 B $b0]]
    set none [gate ${name}_none AOI211x1 [list A1 $b0 A2 $b1 B $b3 C $b5]]
    set three [gate ${name}_three_or_more NAND3x1 [list A $b2_inverted B $b4_inverted C $none]]
    set low [gate ${name}_low_inverted NAND2x2 [list A $three B $high]]
    return [list $high $low]
}

set engines [llength [lsearch -all -glob [dict keys $registers] {g_engine*.u_syntax_parser.layer}]]
for {set engine 0} {$engine < $engines} {incr engine} {
    set store [format {g_engine[%d].u_engine.u_neighbor_store.} $engine]
    set parser [format {g_engine[%d].u_engine.u_syntax_parser.} $engine]
    set here [format {g_engine\[%d\].u_engine.u_neighbor_store.} $engine]

    # the layer bin
    # the layer flop's D is its reset term and an AO332 whose B group loads the bin when the layer bin fires.
    # The two conditions of that group reappear inverted in the hold groups, the bin does not.
    set layer_mux ""
    set layer_d [driver [pin_net [register ${parser}layer] D]]
    foreach iterm [$layer_d getITerms] {
        if {[$iterm isInputSignal] && [string match AO332* [master_of [driver [$iterm getNet]]]]} {
            set layer_mux [driver [$iterm getNet]]
        }
    }
    if {$layer_mux eq ""} {
        error "eco1: the layer flop of engine $engine is not loaded through an AO332"
    }
    set held {}
    foreach pin {A1 A2 A3 C1 C2} {
        lappend held [lindex [source_of [pin_net $layer_mux $pin]] 0]
    }
    set conditions {}
    set bin ""
    foreach pin {B1 B2 B3} {
        set net [pin_net $layer_mux $pin]
        if {[lindex [source_of $net] 0] in $held} {
            lappend conditions [$net getName]
        } else {
            set bin [$net getName]
        }
    }
    if {$bin eq "" || [llength $conditions] != 2} {
        error "eco1: no single bin among the layer flop's loads in engine $engine"
    }
    set decide [gate ${here}layer_load AND2x2 [list A [lindex $conditions 0] B [lindex $conditions 1]]]

    # neighbors of the other layer
    # the top record's layer is gone from the base, so it comes from the registered layer sum once the left
    # neighbor's part is known: top layer = sum[1] | sum[0] & !(left available & left layer)
    set left_absent [[inverted ${store}left_available] getName]
    set left_layer_inverted [[inverted ${store}snapshot\[1\]] getName]
    set sum_low_inverted [[inverted ${store}increments\[14\]] getName]
    set sum_high_inverted [[inverted ${store}increments\[15\]] getName]
    set left_present [[lindex [hold_pin ${store}left_available] 0] getNet]
    set top_present [[lindex [hold_pin ${store}top_available] 0] getNet]
    set left_differs [gate ${here}left_differs XNOR2x2 [list A $bin B $left_layer_inverted]]
    set left_roi [gate ${here}left_roi NOR2x1 [list A $left_absent B $left_layer_inverted]]
    set top_layer_inverted [gate ${here}top_layer_inverted OA21x2 [list A1 $sum_low_inverted A2 $left_roi \
        B $sum_high_inverted]]
    set top_differs [gate ${here}top_differs XNOR2x2 [list A $bin B $top_layer_inverted]]

    # one neighbor alone is kept where the two have different layers: the left one where the top one differs
    # from the bin, the top one where the left one does
    set layers_differ [gate ${here}layers_differ XOR2x1 [list A $left_layer_inverted B $top_layer_inverted]]
    set keep_sum [gate ${here}keep_sum OAI21x1 [list A1 $left_differs A2 $top_differs B $decide]]
    set keep_left_alone [gate ${here}keep_left_alone AND4x1 [list A $decide B [$left_present getName] \
        C $layers_differ D $top_differs]]
    set keep_top_alone [gate ${here}keep_top_alone AND4x1 [list A $decide B [$top_present getName] \
        C $layers_differ D $left_differs]]
    set drop_sum [gate ${here}drop_sum OA21x2 [list A1 $left_differs A2 $top_differs B $decide]]
    set drop_left_alone [gate ${here}drop_left_alone INVx1 [list A $keep_left_alone]]
    set drop_top_alone [gate ${here}drop_top_alone INVx1 [list A $keep_top_alone]]

    # availability and the flags of one neighbor each, dropped in their own hold loop
    set sides [list left_available $left_differs top_available $top_differs]
    foreach bit {7 6 5 4 3 2 1 0} side {left left top top top left top left} {
        lappend sides increments\[$bit\] [set ${side}_differs]
    }
    foreach {name differs} $sides {
        lassign [hold_pin ${store}$name] iterm value
        set label [string map {[ _ ] {}} $name]
        set own [[inverted ${store}$name] getName]
        if {$value} {
            set kept [gate ${here}${label}_kept AOI21x1 [list A1 $decide A2 $differs B $own]]
        } else {
            set kept [gate ${here}${label}_kept_inverted AO21x2 [list A1 $decide A2 $differs B $own]]
        }
        move $iterm $kept
    }

    # top neighbor's own mvd increments
    # the terms next_top_ok ? next_top_record : 0 are the adder's top operand, each one OA22 or OAI22 cell that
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
                set master [master_of $instance]
                if {[regexp {^(OA22|OAI22)x} $master]} {
                    lappend operand_cells($engine,$bit) [list $instance [[$iterm getMTerm] getName]]
                    foreach pin {A1 A2 B1 B2} {
                        if {$pin ne [[$iterm getMTerm] getName]} {
                            dict incr selects [[pin_net $instance $pin] getName]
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
    foreach bit {9 10 11 12 13 14 15 16 17 18 19 20} polarity {0 1 0 1 0 1 0 1 0 1 0 1} {
        set term ""
        foreach candidate $operand_cells($engine,$bit) {
            lassign $candidate instance pin
            set pins {}
            foreach other_pin {A1 A2 B1 B2} {
                lappend pins [[pin_net $instance $other_pin] getName]
            }
            if {[lindex $select_nets 0] in $pins && [lindex $select_nets 1] in $pins} {
                # an OA22 of the complements gives the complement of the term, an OAI22 the term
                if {[string match OAI22* [master_of $instance]] != $polarity} {
                    error "eco1: the adder term of next_top\[$bit\] in engine $engine has another polarity"
                }
                set term [[output_net $instance] getName]
            }
        }
        if {$term eq ""} {
            error "eco1: no adder term for next_top\[$bit\] in engine $engine"
        }
        set top_term($bit) $term
    }
    set model [register ${store}top_record\[21\]]
    set enable_mux [driver [pin_net $model D]]
    if {![string match AO32* [master_of $enable_mux]]} {
        error "eco1: top_record\[21\] is not loaded through an AO32"
    }
    set enable [[pin_net $enable_mux A2] getName]
    set hold [[pin_net $enable_mux B2] getName]
    foreach component {0 1} first {9 15} high_index {3 1} low_index {2 0} {
        set terms {}
        for {set bit $first} {$bit < $first + 6} {incr bit} {
            lappend terms $top_term($bit)
        }
        # the flops take the inverted bits, so that they hold the increments as the RTL register does
        lassign [clamped_from_terms ${here}top_mvd_$component $terms] high low
        foreach index [list $high_index $low_index] value [list $high $low] {
            set name [format {g_engine\[%d\].u_engine.u_neighbor_store.top_mvd_increments\[%d\]$_DFFE_PP_} $engine $index]
            set next ${here}top_mvd_increments_${index}_next
            set top_mvd_inverted($index) [flop $name ${here}top_mvd_increments_${index}_inverted [list D $next] $model]
            gate $next OAI22x1 [list A1 $hold A2 $value B1 $enable B2 $top_mvd_inverted($index)]
        }
    }

    # mvd increments, dropped in their own hold loop: the registered sum where both neighbors are kept, the
    # left or the top neighbor's own increment where only that one is, else 0. The high bits' load muxes read
    # the complement, which an OA222 of the complements gives.
    foreach component {0 1} first {9 15} high_bit {11 9} low_bit {10 8} high_index {3 1} low_index {2 0} {
        set bits {}
        for {set bit $first} {$bit < $first + 6} {incr bit} {
            lappend bits [[inverted ${store}snapshot\[$bit\]] getName]
        }
        lassign [clamped_from_complements ${here}left_mvd_$component $bits] left_high_inverted left_low
        foreach bit [list $high_bit $low_bit] index [list $high_index $low_index] {
            lassign [hold_pin ${store}increments\[$bit\]] iterm value
            set own_inverted [[inverted ${store}increments\[$bit\]] getName]
            if {$value} {
                if {$bit != $low_bit} {
                    error "eco1: the load mux of increments\[$bit\] in engine $engine reads the value"
                }
                set own [[$iterm getNet] getName]
                set top [gate ${here}top_mvd_increments_$index INVx1 [list A $top_mvd_inverted($index)]]
                set kept [gate ${here}increments_${bit}_kept AO222x2 [list A1 $keep_sum A2 $own \
                    B1 $keep_left_alone B2 $left_low C1 $keep_top_alone C2 $top]]
            } else {
                if {$bit != $high_bit} {
                    error "eco1: the load mux of increments\[$bit\] in engine $engine reads the complement"
                }
                set kept [gate ${here}increments_${bit}_kept_inverted OA222x2 [list A1 $drop_sum A2 $own_inverted \
                    B1 $drop_left_alone B2 $left_high_inverted C1 $drop_top_alone C2 $top_mvd_inverted($index)]]
            }
            move $iterm $kept
        }
    }

    # mb_type's first context for each value of the layer bin
    # increments[13:12] keeps its load mux and takes the count of background neighbors, and the new register
    # roi_type_increment counts the ROI neighbors. Each neighbor's term comes from the base's sums: the AO32 of
    # increments[13] and [15] load the NOR2 of the complements of the two neighbors' mb_type and layer terms.
    set type_high [pin_net [driver [pin_net [register ${store}increments\[13\]] D]] A3]
    set type_low [pin_net [driver [pin_net [register ${store}increments\[12\]] D]] A3]
    set layer_high [pin_net [driver [pin_net [register ${store}increments\[15\]] D]] A3]
    foreach net [list $type_high $layer_high] {
        if {![string match NOR2* [master_of [driver $net]]]} {
            error "eco1: the high bit of a neighbor sum in engine $engine is not a NOR2"
        }
    }
    # the left neighbor's terms read the complement of next_left, which the load mux of left_available reads
    # through a NOR2 that top_available's does not share
    set left_load [driver [pin_net [driver [pin_net [register ${store}left_available] D]] A2]]
    set top_load [driver [pin_net [driver [pin_net [register ${store}top_available] D]] A2]]
    set top_inputs [list [pin_net $top_load A] [pin_net $top_load B]]
    set not_left ""
    foreach pin {A B} {
        if {[pin_net $left_load $pin] ni $top_inputs} {
            set not_left [pin_net $left_load $pin]
        }
    }
    set terms [dict create]
    foreach sum {type layer} {
        set high [driver [set ${sum}_high]]
        foreach pin {A B} {
            set term [pin_net $high $pin]
            set side top
            foreach iterm [[driver $term] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] eq $not_left} {
                    set side left
                }
            }
            dict set terms $side,$sum [$term getName]
        }
        if {![dict exists $terms left,$sum] || ![dict exists $terms top,$sum]} {
            error "eco1: the $sum sum of engine $engine has no left and top term"
        }
    }
    set left_roi_type [gate ${here}left_roi_type NOR2x1 [list A [dict get $terms left,type] \
        B [dict get $terms left,layer]]]
    set top_roi_type [gate ${here}top_roi_type NOR2x1 [list A [dict get $terms top,type] \
        B [dict get $terms top,layer]]]
    set roi_low [gate ${here}roi_type_low XOR2x1 [list A $left_roi_type B $top_roi_type]]
    set background_high [gate ${here}background_type_high AND3x1 [list A [$type_high getName] \
        B [dict get $terms left,layer] C [dict get $terms top,layer]]]
    set background_low [gate ${here}background_type_low XOR2x1 [list A [$type_low getName] B $roi_low]]
    move [[driver [pin_net [register ${store}increments\[13\]] D]] findITerm A3] $background_high
    move [[driver [pin_net [register ${store}increments\[12\]] D]] findITerm A3] $background_low

    # the new register loads as increments[13] does, whose AO32 loads the value with A1 & A2, holds with B2 and
    # clears at the slice start. Its flops take the inverted value through an OAI22, which holds on B2 and loads
    # on A1 = !B2, and the value is cleared with A2 first.
    set model [register ${store}increments\[13\]]
    set load_mux [driver [pin_net $model D]]
    set load_any [[pin_net $load_mux A1] getName]
    set no_start [[pin_net $load_mux A2] getName]
    set hold_type [[pin_net $load_mux B2] getName]
    set roi_high_inverted [gate ${here}roi_type_high_inverted NAND3x1 [list A $left_roi_type B $top_roi_type C $no_start]]
    set roi_low_inverted [gate ${here}roi_type_low_inverted NAND2x2 [list A $roi_low B $no_start]]
    foreach index {1 0} value [list $roi_high_inverted $roi_low_inverted] {
        set name [format {g_engine\[%d\].u_engine.u_neighbor_store.roi_type_increment\[%d\]$_DFFE_PP_} $engine $index]
        set next ${here}roi_type_increment_${index}_next
        set roi_type($index) [flop $name ${here}roi_type_increment_${index}_inverted [list D $next] $model]
        gate $next OAI22x1 [list A1 $hold_type A2 $value B1 $load_any B2 $roi_type($index)]
    }

    # the readers of increments[13:12] on candidate 1's index logic move to the new register. Candidate 0's are
    # those that the mvd_x increment also reaches within two cells, since only candidate 0 leads to mvd_x.
    set mvd_x {}
    foreach bit {10 11} {
        foreach reader [readers ${store}increments\[$bit\]] {
            lappend mvd_x [[lindex $reader 0] getInst]
        }
    }
    set candidate_0 [downstream $mvd_x 2]
    foreach bit {12 13} index {0 1} {
        split_candidates [readers ${store}increments\[$bit\]] $roi_type($index) $candidate_0
    }
}

# the end-entry and start-reset fixes of eco3, which eco1 carries
source eco/eco3/end_entry.tcl
end_entry_fix
source eco/eco3/start_reset.tcl
start_reset_fix

set patch [dict create revision eco1 cells $cells nets $nets reconnect $reconnect remove {}]
set flops 0
foreach cell $cells {
    incr flops [dict exists $cell clock]
}
puts "eco1 edit: [llength $cells] cells ($flops flops), [llength $nets] nets, [llength $reconnect] pins reconnected"
