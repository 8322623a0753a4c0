include = ["signoff/mps_eco1.limits.toml", "signoff/mps_block.toml"]
design = "$design"

# the patched copy; the patched bench on the released RTL is judged with -D design=build/mps_eco1/unpatched.json
[vars]
design = "build/mps_eco1/design.json"

# the patched sources and the ECO layout, both made by make from eco/ and the release database
[files]
synth = "build/mps_eco1/synth/mps.v"
def = "build/mps_eco1/eco/mps.def"
gds = "build/mps_eco1/final/mps.gds"

# The release 1.1 layout as make rebuilds it. ECO 1 adds cells and nets but moves no cell, pin or tree buffer.
[frozen]
start = "build/mps/eco/mps.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_071703_", "_071702_", "_071699_", "_071750_", "_071743_", "_071742_", "_071744_", "_071747_", "_071745_", "_071746_", "_071749_", "_071748_", "_071773_", "_071769_", "_071768_", "_071770_", "_071771_", "_071789_", "_071786_", "_071785_", "_071787_", "_071788_", "_071794_", "_071791_", "_071790_", "_071792_", "_071793_",
  "u_csr.drained_event$_DFF_P_", "u_csr.event_acknowledge[5]$_DFF_P_", "u_csr.event_held[5]$_DFF_P_", "u_csr.event_taken[5]$_DFF_P_",
  "u_csr.events[5]$_DFF_P_", "u_csr.idle$_DFF_P_", "u_csr.irq_enable[5]$_DFFE_PP_", "u_csr.pages_in_block$_DFF_P_",
]
reason = "the 27 gates of the old read-data and interrupt cones are swept once the five changed registers take their new cones, and the eight new flops are new sinks of their domains' trees"

# ECO 1's own targets, from the cone report of the two synthesized netlists (scripts/eco_cones.py): 371 cone
# cells and 8 flops to add, 107 gates in the changed registers' old cones, 733 nets that the edits touch
[[goal]]
figure = "cells_added"
max = 417.0

[[goal]]
figure = "cells_removed"
max = 107.0

[[goal]]
figure = "cells_moved"
max = 0.0

# the router also moves the wires of neighbours of the changed nets
[[goal]]
figure = "nets_rerouted"
max = 1100.0

[[mode]]
name = "func"
sdc = ["constraints/mps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_shift.sdc"]
