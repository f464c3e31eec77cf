# bound of every crossing and asynchronous input, within the shorter of the core and fabric periods: 900 ps
# for the base and 800 ps for the 1.25 GHz grade
set crossing_bound 900
if {[info exists ::env(CROSSING_BOUND)] && $::env(CROSSING_BOUND) ne ""} {
    set crossing_bound $::env(CROSSING_BOUND)
}

# asynchronous resets
# both reset ports are asserted asynchronously and released through reset_sync in each domain that uses
# them, so they are bounded rather than timed to a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n fabric_rst_n}]
# the synchronizers absorb the release, so the reset ports have no hold requirement.
set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]

# cdc_fifo crossings between clk and fabric_clk
foreach {launch capture} {fabric_clk clk clk fabric_clk} {
    set first_stages {}
    foreach register [all_registers -clock $capture -cells] {
        if {[string match {*u_sync_*.meta*} [get_full_name $register]]} {
            lappend first_stages $register
        }
    }
    set entries {}
    foreach register [all_registers -clock $launch -cells] {
        if {[string match {*u_cross.entries*} [get_full_name $register]]} {
            lappend entries $register
        }
    }

    # gray pointer bits enter the sync_bit first stages from the other clock. The bound keeps the skew
    # between the bits of one pointer under a period of either clock.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] -to $first_stages
    # a first stage may go metastable by design, so hold from the other clock is not checked.
    set_false_path -hold -from [get_clocks $launch] -to $first_stages

    # a FIFO entry is written a cycle before its pointer leaves, and is read only after the pointer has
    # passed both synchronizer stages.
    set_max_delay $crossing_bound -ignore_clock_latency -from $entries -to [get_clocks $capture]
    # the entry is stable while it is read, so hold into the reading clock is not checked.
    set_false_path -hold -from $entries -to [get_clocks $capture]
}
