# Bossage-FDE ECO 1 sign-off limits, the same as the frozen block's, from the specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, power grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for static IR drop
[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0

# Compute clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# APB clock, 100 MHz, asynchronous
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Capture block, abutting on the south edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Channelizer, abutting on the north edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 4.0

# APB3
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10.0

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# One complex sample every two cycles, in and out
[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

# Input-to-output latency at most 240 cycles, and constant
[[goal]]
figure = "bench_max_latency_cycles"
max = 240

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Taps in force by the fifth block after the last training block
[[goal]]
figure = "bench_max_update_blocks"
max = 5

# Frozen outline, 346.896 by 69.120 um: a 5:1 strip at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 23977.5
