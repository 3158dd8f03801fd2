include = ["signoff/mpr_wide.limits.toml", "signoff/mpr_block.toml"]
design = "design_wide.json"
patience = 6

# The wide outline's results, in a build folder of their own.
[vars]
flow = "build/flow_wide/results/asap7/mpr"
layout = "eco/6_final"

[files]
synth = "$flow/base/1_2_yosys.v"
odb = "$flow/$layout.odb"
gds = "$flow/$layout.gds"

# MODES
# constraints/mpr_wide.sdc sets clk's period to 1.0 ns ahead of the shared
# constraints.
[[mode]]
name = "func"
sdc = ["constraints/mpr_wide.sdc", "constraints/mpr.sdc", "constraints/mpr_func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpr_wide.sdc", "constraints/mpr_shift.sdc"]

# POWER
# IR drop and power are judged over the rendering frames of the workload
# run at 1.0 ns, frames 103 to 280 (10,400 to 28,000 ns).
# The bump array is the tall outline's, 43.2 um per rail with 16 um pads on
# every second strap each way, laid on the wide die with three rows of each
# rail: the VDD rows at 21.56, 64.76 and 107.96 um and the VSS rows 18.4 um
# north of them, so that every pad lies on the die.
[power]
workload = "test=workload"
mode = "func"
from_ns = 10400
to_ns = 28000
sources.VDD = [
  ["M9", 32.36, 14.36], ["M9", 32.36, 21.56], ["M9", 32.36, 28.76],
  ["M9", 75.56, 14.36], ["M9", 75.56, 21.56], ["M9", 75.56, 28.76],
  ["M9", 118.76, 14.36], ["M9", 118.76, 21.56], ["M9", 118.76, 28.76],
  ["M9", 161.96, 14.36], ["M9", 161.96, 21.56], ["M9", 161.96, 28.76],
  ["M9", 32.36, 57.56], ["M9", 32.36, 64.76], ["M9", 32.36, 71.96],
  ["M9", 75.56, 57.56], ["M9", 75.56, 64.76], ["M9", 75.56, 71.96],
  ["M9", 118.76, 57.56], ["M9", 118.76, 64.76], ["M9", 118.76, 71.96],
  ["M9", 161.96, 57.56], ["M9", 161.96, 64.76], ["M9", 161.96, 71.96],
  ["M9", 32.36, 100.76], ["M9", 32.36, 107.96], ["M9", 32.36, 115.16],
  ["M9", 75.56, 100.76], ["M9", 75.56, 107.96], ["M9", 75.56, 115.16],
  ["M9", 118.76, 100.76], ["M9", 118.76, 107.96], ["M9", 118.76, 115.16],
  ["M9", 161.96, 100.76], ["M9", 161.96, 107.96], ["M9", 161.96, 115.16],
]
sources.VSS = [
  ["M9", 29.16, 32.76], ["M9", 29.16, 39.96], ["M9", 29.16, 47.16],
  ["M9", 72.36, 32.76], ["M9", 72.36, 39.96], ["M9", 72.36, 47.16],
  ["M9", 115.56, 32.76], ["M9", 115.56, 39.96], ["M9", 115.56, 47.16],
  ["M9", 158.76, 32.76], ["M9", 158.76, 39.96], ["M9", 158.76, 47.16],
  ["M9", 29.16, 75.96], ["M9", 29.16, 83.16], ["M9", 29.16, 90.36],
  ["M9", 72.36, 75.96], ["M9", 72.36, 83.16], ["M9", 72.36, 90.36],
  ["M9", 115.56, 75.96], ["M9", 115.56, 83.16], ["M9", 115.56, 90.36],
  ["M9", 158.76, 75.96], ["M9", 158.76, 83.16], ["M9", 158.76, 90.36],
  ["M9", 29.16, 119.16], ["M9", 29.16, 126.36], ["M9", 29.16, 133.56],
  ["M9", 72.36, 119.16], ["M9", 72.36, 126.36], ["M9", 72.36, 133.56],
  ["M9", 115.56, 119.16], ["M9", 115.56, 126.36], ["M9", 115.56, 133.56],
  ["M9", 158.76, 119.16], ["M9", 158.76, 126.36], ["M9", 158.76, 133.56],
]
