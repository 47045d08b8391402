kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; this is the ceiling (twice the estimate).
cells = 96000

[limits]
ir_drop_pct = 2.5

# Signals on M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_32x46 = 0.6 }

# CLOCKS: setup uncertainty 3% of each period, hold 8 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.0534]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# LANES: centre-aligned DDR, valid 170 ps either side of every rx_clk edge at the pins.
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.170, 0.330]
against = "pin"
both_edges = true
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rx_ctl*"
modes = ["func"]
input_ns = [0.170, 0.330]
against = "pin"
both_edges = true
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-STREAM OUTPUT
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-LITE, distant bridge
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN SHIFT: every port gets 30% of the 10 ns shift period outside the block.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan and reset ports in the functional mode, where they have timed paths at all.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT: all four lanes offer a word every rx_clk cycle in the workload run.
[[goal]]
figure = "bench_dropped_words"
max = 0

[[goal]]
figure = "bench_lane_words_per_core_cycle"
min = 3.55

# OUTLINE: fixed at RTL freeze, a 1.5:1 core at 52% starting utilization
# (core 165.40 x 110.16 um, die 169.775 x 114.629 um).
[[goal]]
figure = "die_area_um2"
max = 19461.2
