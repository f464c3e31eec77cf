source flow/common.tcl
read_kit
read_verilog $::env(BUILD)/synth/synth.v
link_design $::env(TOP)
read_constraints
run_hook constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
# flops are measured as their scan twins, since they are swapped right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    foreach pair $::env(SCAN_TWINS) {
        lassign [split $pair :] plain scan
        if {[string match ${plain}_* [$master getName]]} {
            set master [$db findMaster $scan[string range [$master getName] [string length $plain] end]]
            break
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

set site_width 0.054
set row_height 0.270
# the outline is frozen at its RTL-freeze size (1.25:1, 56% starting utilization)
set sites [expr {round($::env(CORE_WIDTH) / $site_width)}]
set rows [expr {round($::env(CORE_HEIGHT) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set left $margin_x
set bottom $margin_y
set right [expr {$left + $core_width}]
set top [expr {$bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$right + $margin_x}] [expr {$top + $margin_y}]] \
    -core_area [list $left $bottom $right $top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set outline [open [report_file floorplan.txt] w]
puts $outline [format "cells %.1f um2 (flops as scan flops), macros %.1f um2" $cell_area $macro_area]
puts $outline [format "core %.3f x %.3f um, %d rows, utilization %.3f" $core_width $core_height $rows \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# macros
# macro pins sit on the M4 grid only when the macro origin lies on a multiple of the M4 pitch.
proc on_pitch {value} {
    return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

proc on_site {value} {
    return [expr {round($value / 0.054) * 0.054}]
}

proc put {instance x y orient} {
    $instance setOrient $orient
    $instance setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $instance setPlacementStatus FIRM
}

proc macros_of {master} {
    set found {}
    foreach instance [$::block getInsts] {
        if {[[$instance getMaster] getName] eq $master} {
            lappend found $instance
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc engine_of {instance} {
    if {![regexp {engine[^0-9.]*([0-9]+)} [$instance getName] -> engine]} {
        error "macro [$instance getName] names no engine"
    }
    return $engine
}

set halo $::env(MACRO_HALO)
set channel $::env(PIN_CHANNEL)

# west strip: init tables above the ingress FIFO, pins facing east
set column_top $top
foreach table [macros_of fakeram_256x64] {
    if {[regexp {engine} [$table getName]]} continue
    set height [microns [[$table getMaster] getHeight]]
    set y [on_pitch [expr {$column_top - $height}]]
    put $table $left $y MY
    set column_top [expr {$y - $halo}]
}
set fifo [macros_of fakeram7_128x64]
set y [on_pitch [expr {$column_top - [microns [[$fifo getMaster] getHeight]]}]]
put $fifo $left $y MY
set west_pins_top [expr {$y - $halo}]

# engine tiles: the first half of the engines on the north edge, the rest on the south edge, west to east
set tiles {}
foreach bank [macros_of fakeram7_256x32] {
    dict lappend tiles [engine_of $bank] $bank
}
foreach line [macros_of fakeram_256x64] {
    if {[regexp {engine} [$line getName]]} {
        dict lappend tiles [engine_of $line] $line
    }
}
set columns [expr {([dict size $tiles] + 1) / 2}]
set tile_left [expr {$left + $::env(WEST_STRIP)}]
set tile_width [expr {($core_width - $::env(WEST_STRIP) - $::env(EAST_STRIP)) / $columns}]
dict for {engine tile_macros} $tiles {
    set row [expr {$engine / $columns}]
    set column [expr {$engine % $columns}]
    set widths 0.0
    foreach macro $tile_macros {
        set widths [expr {$widths + [microns [[$macro getMaster] getWidth]]}]
    }
    # a narrow tile takes its channels in, rather than let its macros run into the next tile.
    set gap [expr {min($channel, ($tile_width - $widths) / [llength $tile_macros])}]
    if {$gap < $halo} {
        error "engine tile of [format %.1f $tile_width] um leaves no pin channel for its macros"
    }
    set span [expr {$widths + $gap * [llength $tile_macros]}]
    set x [expr {$tile_left + $column * $tile_width + ($tile_width - $span) / 2.0}]
    foreach macro $tile_macros {
        set x [expr {$x + $gap}]
        set height [microns [[$macro getMaster] getHeight]]
        set y [expr {$row == 0 ? [on_pitch [expr {$top - $height}]] : $bottom}]
        put $macro [on_site $x] $y R0
        set x [expr {$x + [microns [[$macro getMaster] getWidth]]}]
    }
}

# east strip: each queue's banks face each other across the channel, ROI north, background south
set bank_width [microns [[[lindex [macros_of fakeram_256x128] 0] getMaster] getWidth]]
set east_column [expr {$right - $bank_width}]
set west_column [on_site [expr {$east_column - $::env(QUEUE_CHANNEL) - $bank_width}]]
foreach queue {roi bg} {
    set banks {}
    foreach bank [macros_of fakeram_256x128] {
        if {[string match *${queue}* [$bank getName]]} {
            lappend banks $bank
        }
    }
    lassign $banks even odd
    set height [microns [[$even getMaster] getHeight]]
    set y [expr {$queue eq "roi" ? [on_pitch [expr {$top - $height}]] : $bottom}]
    put $even $west_column $y MY
    put $odd $east_column $y R0
}
set gap_top [expr {[on_pitch [expr {$top - $height}]] - $halo}]
set gap_bottom [expr {$bottom + $height + $halo}]

# pins
# the clock enters at the middle of the south edge, where the trunk starts.
set die_right [expr {$right + $margin_x}]
set middle [expr {($left + $right) / 2.0}]
place_pin -pin_name clk -layer M7 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 2.0}] 0] -force_to_die_boundary

# queue pins use M4 in the gap between the bank pairs and M6 across the east column, which blocks only M1 to M4.
proc place_east_pins {names from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set y [expr {$from + $step / 2.0}]
    foreach name $names {
        if {$y > $::gap_bottom && $y < $::gap_top} {
            place_pin -pin_name $name -layer M4 -location [list $::die_right [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer M6 -location [list $::die_right [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]] -force_to_die_boundary
        }
        set y [expr {$y + $step}]
    }
}
set middle_y [expr {($gap_top + $gap_bottom) / 2.0}]
set roi_pins {roi_q_ready roi_q_valid}
set bg_pins {bg_q_ready bg_q_valid}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend roi_pins "roi_q_data\[$bit\]"
    lappend bg_pins "bg_q_data\[[expr {127 - $bit}]\]"
}
place_east_pins $roi_pins $middle_y $top
place_east_pins [lreverse $bg_pins] $bottom $middle_y

# scan pins stand outside the south engine row, chains 0 to 7 in the west strip and 8 to 15 in the east strip.
set west_scan {}
set east_scan {scan_en scan_mode}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    if {$chain < $::env(SCAN_CHAINS) / 2} {
        lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set east_strip [expr {$right - $::env(EAST_STRIP)}]
set_io_pin_constraint -pin_names [get_ports {s_axis_* in_credit_* fabric_clk fabric_rst_n}] -region left:$bottom-$west_pins_top
set_io_pin_constraint -pin_names [get_ports $west_scan] -region bottom:$left-$tile_left
set_io_pin_constraint -pin_names [get_ports $east_scan] -region bottom:$east_strip-$right
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5

# pins of the base
# a speed grade takes the base's place in the SoC, so every signal pin goes where the base's routed layout has
# it. place_pins follows the netlist, which a grade does not share with the base.
if {$::env(PIN_SOURCE) ne ""} {
    set source [open $::env(PIN_SOURCE)]
    set def_units 0
    set pins [dict create]
    set name ""
    while {[gets $source line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
            continue
        }
        if {[regexp {^\s*- (\S+) \+ NET .*\+ USE SIGNAL} $line -> found]} {
            set name $found
        } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            dict set pins $name box [list $layer $x1 $y1 $x2 $y2]
        } elseif {$name ne "" && [regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N} $line -> status x y]} {
            dict set pins $name place [list $status $x $y]
            set name ""
        } elseif {[string match "END PINS*" $line]} {
            break
        }
    }
    close $source
    if {!$def_units} {
        error "$::env(PIN_SOURCE) gives no distance units"
    }

    set scale [expr {$dbu / double($def_units)}]
    set moved 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$port getName]
        if {![dict exists $pins $name box] || ![dict exists $pins $name place]} {
            error "port $name has no pin in $::env(PIN_SOURCE)"
        }
        lassign [dict get $pins $name box] layer x1 y1 x2 y2
        lassign [dict get $pins $name place] status x y
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [[$db getTech] findLayer $layer] [expr {round(($x + $x1) * $scale)}] \
            [expr {round(($y + $y1) * $scale)}] [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
        $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
        incr moved
    }
    if {$moved != [dict size $pins]} {
        error "$moved ports against [dict size $pins] signal pins in $::env(PIN_SOURCE)"
    }
    puts "pins: $moved taken from $::env(PIN_SOURCE)"
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

save_stage floorplan
