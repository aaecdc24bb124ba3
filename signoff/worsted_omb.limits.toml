# Worsted-OMB sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 80,000 instances, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full activity, 3.5 and 1.5 mW at 1.0667 GHz scaled to 1.333 GHz
# Power and IR drop over the workload's sustained replay window
[power]
macro_mw = { fakeram_256x128 = 4.38, fakeram7_128x64 = 1.88 }
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Crossings bounded by one clk_core period
[timing]
max_delay_ns = 0.75

# Scan shift: both clocks at 100 MHz
[[timing.clock]]
name = ["clk_core", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# clk_core at 1.333 GHz, one eighth of the 10,667 MT/s replay rate
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 0.75
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift: every port against its clock at 10 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Point stream, west edge
[[timing.port]]
name = ["pt_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Export stream, east edge
[[timing.port]]
name = ["ex_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AHB-Lite, south edge
[[timing.port]]
name = ["h*"]
modes = ["func", "capture"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Clock, reset and test ports outside shift
[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Rated throughput: LANES/8 points per cycle at eight levels
[[goal]]
figure = "points_per_kcycle_per_lane"
value = "bench_points_per_kcycle / bench_lanes"
min = 125.0

# Outline fixed at the RTL freeze: a 1.6:1 die whose core holds the cells and macros at 62%
[[goal]]
figure = "die_area_um2"
max = 46900.0

# Power at TT in sustained replay, within the SoC's budget for the block
[[goal]]
figure = "power_mw"
max = 135.0
