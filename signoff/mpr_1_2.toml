include = ["signoff/mpr.limits.toml", "signoff/mpr_block.toml"]
name = "mpr"
design = "build/eco/design.json"
patience = 6

# Release 1.2 is release 1.1's routed block with a metal-only patch. The
# design file and the resynthesised netlist come from the patched copy of
# the sources that make builds under build/eco.
[vars]
flow = "build/flow/results/asap7/mpr"
layout = "patch/6_final"

[files]
synth = "build/eco/synth/results/asap7/mpr/base/1_2_yosys.v"
odb = "$flow/$layout.odb"
gds = "$flow/$layout.gds"

# FROZEN LAYOUT
# The start is release 1.1's final database, which make rebuilds and holds
# to the released fingerprint before the patch is applied. Kept: the base
# layers (every cell, its place and master, and the fill), placement,
# pins and their order, the outline and ports, since a metal-only change
# moves none of them, and the clock tree, whose cells and sinks the patch
# leaves alone. The listed layers are every metal and cut layer that the
# patch's old and new wires do not touch. No exception is listed: the
# spare cells change only their connections, which no kept item compares,
# and an except entry for them matched no change.
[frozen]
start = "$flow/eco/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a late functional change made in the metal layers alone: spare cells of two groups are connected to the logic in place, and only their nets and the nets they join are routed again"

# PATCH GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the pins of 16 nets: the two spare groups' tie nets,
# the 7 logic nets that the spare cells read or that lose loads to them,
# and 7 new nets. No other net may be routed again.
[[goal]]
figure = "nets_rerouted"
max = 16
