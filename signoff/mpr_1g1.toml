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

# A write-bank state macro whose gate closes in frame cycles 96 to 99 while
# its ce_in is high must fail the macro clock check.
[[fault]]
name = "state_gate_closed"
patch = "tests/faults/state_gate_closed.patch"
command = "make macro-clocks"
says = "macro clock differs from ce_in"
