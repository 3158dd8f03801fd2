# The wide-outline derivative of mpr (release 1.5): release 1.4's block,
# 1.4 times as wide as tall, with the stream on the north edge, the samples
# on the south edge and APB, clocks and scan on the west edge, for a die
# that runs it at 1.0 GHz. The limits are the statement of work's, at
# 1.0 GHz, with its SRAM powers for IR.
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
# 54% starting utilisation of the cells and macros, 1.4 times as wide as
# tall: the same area as the tall outline's.
[[goal]]
figure = "die_area_um2"
max = 27900
