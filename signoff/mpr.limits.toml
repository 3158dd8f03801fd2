kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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
# Set at RTL freeze: 54% starting utilisation of the frozen netlist's cells
# and macros, 1.4 times as tall as wide (die 141.696 x 196.560 um).
[[goal]]
figure = "die_area_um2"
max = 27900
