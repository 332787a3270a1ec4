# Shkhara-PWS slice, one flat level: the specification's limits
kind = "block"
kit = "asap7"

# ceiling at twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis
[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeram_256x128 = 6.0

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["ts_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.022]

# port budgets in the functional mode
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# the timing card sends its clock and sync together, so the budget counts from the clock pin
[[timing.port]]
name = ["ts_sync"]
modes = ["func"]
input_ns = [0.0, 4.4]
against = "pin"

# one packet every two cycles, from the sustained workload
[[goal]]
figure = "bench_packets_per_cycle"
min = 0.5

# outline fixed at RTL freeze: a core of 350.4 by 250.3 um at 63% starting utilization and 1.4:1,
# with its 1.08 um margin, about 352.57 by 252.45 um of die
[[goal]]
figure = "die_area_um2"
max = 89010
