include = ["signoff/mps_1250.limits.toml", "signoff/mps_block.toml"]
design = "build/mps_1250/design.json"

# the grade's sources, a patched copy made by make, and its layout
[files]
synth = "build/mps_1250/synth/mps.v"
def = "build/mps_1250/eco/mps.def"
gds = "build/mps_1250/final/mps.gds"

# The release 1.2 layout as make rebuilds it. The grade is placed and routed again in the same outline, with
# the same pins in the same places, so that the chip takes either grade in the same slot.
[frozen]
start = "build/mps_eco1/eco/mps.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps release 1.2's slot: its outline, ports and pins; cells, tree and wires are its own"

[[mode]]
name = "func"
sdc = ["mps_1250/constraints/mps_func.sdc"]

# scan_clk and the shift budgets are the block's
[[mode]]
name = "shift"
sdc = ["constraints/mps_shift.sdc"]
