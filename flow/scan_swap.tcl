source flow/common.tcl
read_kit
read_db $::env(BUILD)/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# reset synchronizer flops keep their plain cells, because a scan flop has no asynchronous reset and the
# release stages must not shift.
set swapped 0
set kept 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set twin ""
    foreach pair $::env(SCAN_TWINS) {
        lassign [split $pair :] plain scan
        if {[string match ${plain}_* [$master getName]]} {
            set twin [$db findMaster $scan[string range [$master getName] [string length $plain] end]]
            break
        }
    }
    if {$twin eq ""} {
        continue
    }
    set name [$instance getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        set net [[$instance findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets $pin $net
        }
    }
    odb::dbInst_destroy $instance
    set instance [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$instance findITerm $pin] connect $net
    }
    [$instance findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept plain"

# test enables of inferred clock gates
# synthesis ties the test enable of the gates that it infers low, which would stop the flops behind them in
# shift. Each such gate is moved to scan_en, and a tie cell left without loads is removed.
set moved 0
set tied {}
foreach instance [$block getInsts] {
    if {![string match ICG* [[$instance getMaster] getName]]} {
        continue
    }
    set test_enable [$instance findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$net ne "NULL" && [lsearch -exact $tied $net] < 0} {
        lappend tied $net
    }
    incr moved
}
set removed 0
foreach net $tied {
    set drivers {}
    set loaded [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set loaded 1
        } else {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loaded} {
        continue
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            incr removed
        }
    }
}
puts "scan swap: $moved inferred clock gates moved to scan_en, $removed unloaded tie cells removed"

save_stage scan
write_def $::env(BUILD)/scan.def
