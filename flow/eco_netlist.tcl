source flow/common.tcl
read_db $::env(BASE_BUILD)/final.odb
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set revision [dict get $patch revision]
source flow/eco_apply.tcl

# a new flop takes the clock and scan nets of its model flop here. The layout step moves it to the nearest leaf
# of the same tree and stitches it into a chain, which the proof does not see because it holds scan off.
foreach entry $flops {
    lassign $entry instance clock
    set model [find_instance [dict get $clock like]]
    foreach pin [list [dict get $clock pin] SE SI] {
        [$instance findITerm $pin] connect [[$model findITerm $pin] getNet]
    }
}

write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL] $::env(BUILD)/patched.v
