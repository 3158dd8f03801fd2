include = ["signoff/mpr_1g1.limits.toml", "signoff/mpr_block.toml"]
design = "design.json"
patience = 6

# The flow's results, one folder a variant, and the layout that is judged:
# the routed block after the flow's ECO step, which gives the views.
[vars]
flow = "build/flow/results/asap7/mpr"
layout = "eco/6_final"

[files]
synth = "$flow/base/1_2_yosys.v"
odb = "$flow/$layout.odb"
gds = "$flow/$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mpr.sdc", "constraints/mpr_func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpr_shift.sdc"]

# POWER
# IR drop is judged over the rendering frames of the workload run: rays
# render from the first swap at frame 103 to the end at frame 280, while the
# frames before it only load records and would understate the power. The
# window is that of release 1.2's 1.0 ns run (10,400 to 28,000 ns) scaled
# to the 909 ps period, at which the run lasts 25,619 ns.
# The block is fed as a bump array of 43.2 um pitch per rail would feed it,
# with pads 16 um across: a bump sits on every second strap each way, where
# an M9 supply pin crosses an M8 strap of its net, and touches its M9 pin at
# three points along the pad. The VSS bumps lie about half a pitch north of
# the VDD bumps.
[power]
workload = "test=workload"
mode = "func"
from_ns = 9454
to_ns = 25452
sources.VDD = [
  ["M9", 32.36, 25.16], ["M9", 32.36, 32.36], ["M9", 32.36, 39.56],
  ["M9", 75.56, 25.16], ["M9", 75.56, 32.36], ["M9", 75.56, 39.56],
  ["M9", 118.76, 25.16], ["M9", 118.76, 32.36], ["M9", 118.76, 39.56],
  ["M9", 32.36, 68.36], ["M9", 32.36, 75.56], ["M9", 32.36, 82.76],
  ["M9", 75.56, 68.36], ["M9", 75.56, 75.56], ["M9", 75.56, 82.76],
  ["M9", 118.76, 68.36], ["M9", 118.76, 75.56], ["M9", 118.76, 82.76],
  ["M9", 32.36, 111.56], ["M9", 32.36, 118.76], ["M9", 32.36, 125.96],
  ["M9", 75.56, 111.56], ["M9", 75.56, 118.76], ["M9", 75.56, 125.96],
  ["M9", 118.76, 111.56], ["M9", 118.76, 118.76], ["M9", 118.76, 125.96],
  ["M9", 32.36, 154.76], ["M9", 32.36, 161.96], ["M9", 32.36, 169.16],
  ["M9", 75.56, 154.76], ["M9", 75.56, 161.96], ["M9", 75.56, 169.16],
  ["M9", 118.76, 154.76], ["M9", 118.76, 161.96], ["M9", 118.76, 169.16],
]
sources.VSS = [
  ["M9", 29.16, 43.56], ["M9", 29.16, 50.76], ["M9", 29.16, 57.96],
  ["M9", 72.36, 43.56], ["M9", 72.36, 50.76], ["M9", 72.36, 57.96],
  ["M9", 115.56, 43.56], ["M9", 115.56, 50.76], ["M9", 115.56, 57.96],
  ["M9", 29.16, 86.76], ["M9", 29.16, 93.96], ["M9", 29.16, 101.16],
  ["M9", 72.36, 86.76], ["M9", 72.36, 93.96], ["M9", 72.36, 101.16],
  ["M9", 115.56, 86.76], ["M9", 115.56, 93.96], ["M9", 115.56, 101.16],
  ["M9", 29.16, 129.96], ["M9", 29.16, 137.16], ["M9", 29.16, 144.36],
  ["M9", 72.36, 129.96], ["M9", 72.36, 137.16], ["M9", 72.36, 144.36],
  ["M9", 115.56, 129.96], ["M9", 115.56, 137.16], ["M9", 115.56, 144.36],
  ["M9", 29.16, 173.16], ["M9", 29.16, 180.36], ["M9", 29.16, 187.56],
  ["M9", 72.36, 173.16], ["M9", 72.36, 180.36], ["M9", 72.36, 187.56],
  ["M9", 115.56, 173.16], ["M9", 115.56, 180.36], ["M9", 115.56, 187.56],
]

# A write-bank state macro whose gate closes in frame cycles 96 to 99 while
# its ce_in is high must fail the macro clock check.
[[fault]]
name = "state_gate_closed"
patch = "tests/faults/state_gate_closed.patch"
command = "make macro-clocks"
says = "macro clock differs from ce_in"
