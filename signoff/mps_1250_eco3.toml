include = ["signoff/mps_1250_eco3.limits.toml", "signoff/mps_block.toml"]
design = "build/mps_1250_eco3/design.json"

# ECO 3's patched sources on the grade's, synthesized at the grade's period as the reference, and the ECO layout
[files]
synth = "build/mps_1250_eco3/synth/mps.v"
def = "build/mps_1250_eco3/eco/mps.def"
gds = "build/mps_1250_eco3/final/mps.gds"

# The grade's routed layout as make rebuilds it. The grade has no spares, so ECO 3 adds its gates as new cells,
# legalized with every other cell locked, and reroutes only the nets it touches.
[frozen]
start = "build/mps_1250/eco/mps.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the grade's layout with ECO 3's gates added as new cells; no cell, pin or tree buffer moves"

# the plan's gates: four for the release flag, and for the sequence six reset buffers of up to six loads,
# an inverter, the enable gate and its four branch buffers
[[goal]]
figure = "cells_added"
max = 16.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 28.0

[[mode]]
name = "func"
sdc = ["mps_1250/constraints/mps_func.sdc"]

# scan_clk and the shift budgets are the block's
[[mode]]
name = "shift"
sdc = ["constraints/mps_shift.sdc"]
