include = ["signoff/mps_r2_eco3.limits.toml", "signoff/mps_block.toml"]
design = "$design"

# the patched copy; the patched bench on ECO 2's RTL is judged with -D design=build/mps_r2_eco3/unpatched.json
[vars]
design = "build/mps_r2_eco3/design.json"

# ECO 3's patched sources, synthesized as the reference, and the metal-only ECO layout
[files]
synth = "build/mps_r2_eco3/synth/mps.v"
def = "build/mps_r2_eco3/eco/mps.def"
gds = "build/mps_r2_eco3/final/mps.gds"

# The routed layout of ECO 2 as make rebuilds it. ECO 3 reconnects spare cells and reroutes only the nets it
# touches: every cell, fill cell and tree buffer stays where it is, at its size.
[frozen]
start = "build/mps_r2_eco2/eco/mps.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change on ECO 2's base layers: spares are reconnected, no cell is added, removed, moved or resized"

[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0

# the plan's touched nets: the eleven new nets, the six that gain a spare's input, the old nets of the
# changed pins and the clusters' tie-low nets
[[goal]]
figure = "nets_rerouted"
max = 26.0

[[mode]]
name = "func"
sdc = ["constraints/mps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_shift.sdc"]
