# Concarneau-LTM limits, wide-memory derivative ltm_wide
# The same block, function, clocks, port budgets, margins and outline as the
# 1.125 GHz limits, with the block means and variances in one 256x256 SRAM
# (fakeram7_256x256) in place of two 256x128 SRAMs.

kind = "block"
kit = "asap7"

# planned 37,000 cells after trial synthesis at GRID_COLS 56; ceiling at twice that
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power assumed for static IR drop
[power.macro_mw]
fakeram_256x128 = 3.0
# the 256x256 SRAM holds the bits of two 256x128 SRAMs and makes both of
# their accesses, so it is assumed to draw what the two of them draw
fakeram7_256x256 = 6.0
fakeregfile_64x64 = 1.0
fakeregfile_128x64 = 1.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# configuration clock, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# pixel input bus, abutting the upstream stage
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# pixel output bus, abutting the downstream stage
[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clocks, resets and scan in functional mode; scan is budgeted in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput, latency and solver time from the testbench
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

[[goal]]
figure = "latency_spread"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_solver_cycles"
max = 100000

# outline of the 1.125 GHz block, frozen at its RTL freeze: die 187.164 x 126.360 um,
# 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 23649
max = 23651
