# clocks
# the core period and its setup uncertainty (3% of it) follow the grade being built, 900.9 ps for the base
# and 800 ps for the 1.25 GHz grade, and default to the base's.
set core_period 900.9
set core_setup_uncertainty 27.03
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
    set core_setup_uncertainty $::env(CORE_SETUP_UNCERTAINTY)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 37.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk fabric_clk}]

# functional mode
# scan is off in capture and normal operation, which cuts the scan-in pins of every scan flop and clock gate.
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use, so the reset ports reach only their asynchronous pins.
set_case_analysis 0 [get_ports scan_mode]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# fabric_clk: slice stream and credit return
set fabric [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric -max 625 [get_ports {s_axis_tdata[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$fabric -min 0 [get_ports {s_axis_tdata[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$fabric -max 625 [get_ports {s_axis_tready in_credit_*}]
set_output_delay {*}$fabric -min 0 [get_ports {s_axis_tready in_credit_*}]

# fabric_clk: scan chain 0
set_input_delay {*}$fabric -max 360 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 360 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0]}]

# clk: ROI and background queues
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 360 [get_ports {roi_q_ready bg_q_ready}]
set_input_delay {*}$core -min 0 [get_ports {roi_q_ready bg_q_ready}]
set_output_delay {*}$core -max 360 [get_ports {roi_q_data[*] roi_q_valid bg_q_data[*] bg_q_valid}]
set_output_delay {*}$core -min 0 [get_ports {roi_q_data[*] roi_q_valid bg_q_data[*] bg_q_valid}]

# clk: scan chains 1 to 15
set core_chains {}
set core_chain_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_chains "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 360 [get_ports $core_chains]
set_input_delay {*}$core -min 0 [get_ports $core_chains]
set_output_delay {*}$core -max 360 [get_ports $core_chain_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_chain_outputs]

source constraints/crossings.sdc
