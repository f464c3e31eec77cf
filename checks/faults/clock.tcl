source flow/common.tcl
load_stage final slow 1
set block [ord::get_db_block]

# clock tree buffers weakened to the smallest drive
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set swapped 0
foreach instance [$block getInsts] {
    if {[string match clkbuf* [$instance getName]]} {
        $instance swapMaster $weak
        incr swapped
    }
}
puts "clock buffers weakened: $swapped"

# one engine gate enabled from the fabric_clk domain
set enable [[[$block findInst u_fifo_gate.u_icg] findITerm ENA] getNet]
set pin [[$block findInst {g_engine[1].u_gate.u_icg}] findITerm ENA]
$pin disconnect
$pin connect $enable
puts "g_engine\[1\].u_gate.u_icg/ENA now on [$enable getName]"

save_stage final
