# eco3 as an edit of the routed base netlist, sourced by the layout step on the base database

set block [ord::get_db_block]
set cells {}
set nets {}
set reconnect {}

source eco/eco3/end_entry.tcl
end_entry_fix
source eco/eco3/start_reset.tcl
start_reset_fix

set patch [dict create revision eco3 cells $cells nets $nets reconnect $reconnect remove {}]
puts "eco3 edit: [llength $cells] cells, [llength $nets] nets, [llength $reconnect] pins reconnected"
