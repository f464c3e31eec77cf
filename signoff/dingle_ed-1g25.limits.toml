# Speed grade 1.25 GHz: the block at a faster core clock in the base's outline, pins and power grid.
# Every bar is the base's but the core clock, its setup uncertainty (3% of the period), the longest
# crossing bound and the SRAM powers, which follow the faster clock, and the throughput goal.
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sram power assumed for ir drop, on top of liberty: the stated 1.5 mW and 3 mW of the core's macros scaled
# from 1.11 to 1.25 GHz and rounded up; the ingress fifo stays on the 800 MHz fabric clock
[power]
macro_mw = { fakeram7_256x32 = 1.7, fakeram_256x64 = 1.7, fakeram7_128x64 = 1.5, fakeram_256x128 = 3.4 }

# crossings and asynchronous inputs are bounded within the faster clock's period
[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ingress, far from the memory fabric
[[timing.port]]
name = ["s_axis_*", "in_credit_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# queues, abutting the pipes
[[timing.port]]
name = ["roi_q_*", "bg_q_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_cycles_per_bin"
max = 1.5

# four engines must cover the SoC's 4 Gbin/s peak at the period that timing closes (a negative setup slack
# lengthens the constrained core period)
[[goal]]
figure = "throughput_gbin_s"
value = "4 / (period_ns - min(setup_slack_ns, 0)) / bench_cycles_per_bin"
min = 4.0

# the base's outline: core 230.526 x 184.410 um at 1.25:1, 2 um margin
[[goal]]
figure = "die_area_um2"
max = 44300
