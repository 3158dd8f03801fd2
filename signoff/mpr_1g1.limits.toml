# The 1.1 GHz speed grade of mpr: the statement of work's limits, with clk
# in func at 0.909 ns. The SRAM powers for IR are the statement's estimates
# scaled by 1.1, since their dynamic power follows the clock.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.3
macro_mw.fakeram_256x64 = 2.2
macro_mw.fakeram7_128x64 = 1.65

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# PORTS
[[timing.port]]
name = "prm_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "smp_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_frame_cycles"
max = 100

[[goal]]
figure = "bench_latency_cycles"
max = 16

# OUTLINE
# The die's slot for the block is release 1.2's outline.
[[goal]]
figure = "die_area_um2"
max = 27900
