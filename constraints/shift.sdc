# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk fabric_clk}]

# scan shift mode
# every scan flop takes its scan input and every clock gate is held open while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# the reset ports bypass the reset synchronizers, so the tester controls every reset directly.
set_case_analysis 1 [get_ports scan_mode]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# fabric_clk: scan chain 0, stream and credit ports
set fabric [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[0] s_axis_tdata[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0] s_axis_tdata[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[0] s_axis_tready in_credit_*}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0] s_axis_tready in_credit_*}]

# clk: scan chains 1 to 15 and queue ports
set core_inputs {roi_q_ready bg_q_ready}
set core_outputs {roi_q_data[*] roi_q_valid bg_q_data[*] bg_q_valid}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

source constraints/crossings.sdc
