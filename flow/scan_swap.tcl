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

save_stage scan
write_def $::env(BUILD)/scan.def
