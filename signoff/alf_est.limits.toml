# alf_est limits

kind = "block"
kit = "asap7"

# Twice the planned 50,000 placed standard cells
cells = 100000

[limits]
ir_drop_pct = 3

# Signal and clock on M1 to M7, power grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# Core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Configuration clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Loop-filter stage
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# Statistics DMA, out
[[timing.port]]
name = "sto_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Statistics DMA, back in
[[timing.port]]
name = "sti_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# ALF filter stage
[[timing.port]]
name = "flt_*"
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

# Register port, on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Neighbouring block's driver and load, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained rate of one sample per 54/lanes cycles
[[goal]]
figure = "sample_rate_shortfall"
value = "bench_rate_cycles * bench_lanes - 54 * bench_rate_samples"
max = 0

[[goal]]
figure = "bench_rate_cycles"
min = 40000

[[goal]]
figure = "bench_lanes"
min = 18
max = 36

# At most 1,500 cycles a solve, over 16 consecutive solves
[[goal]]
figure = "bench_solve_max_cycles"
max = 1500

[[goal]]
figure = "bench_solve_count"
min = 16

# Outline at the specification's 54% utilization, 1.5:1 with the long side
# south: 256.77 x 171.18 um for the frozen RTL at 18 lanes
[[goal]]
figure = "die_area_um2"
max = 44000
