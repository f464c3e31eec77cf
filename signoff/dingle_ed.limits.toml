kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sram power assumed for ir drop, on top of liberty
[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeram_256x64 = 1.5, fakeram7_128x64 = 1.5, fakeram_256x128 = 3.0 }

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.02703]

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

# outline at RTL freeze: core 230.526 x 184.410 um at 1.25:1 and 56% starting utilization, 2 um margin
[[goal]]
figure = "die_area_um2"
max = 44300
