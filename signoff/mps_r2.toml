include = ["signoff/mps_r2.limits.toml", "signoff/mps_block.toml"]
design = "build/mps_eco1/design.json"

# ECO 1's patched sources, synthesized again in the revision's own folder, and its layout with spares
[files]
synth = "build/mps_r2/synth/mps.v"
def = "build/mps_r2/eco/mps.def"
gds = "build/mps_r2/final/mps.gds"

# The release 1.2 layout as make rebuilds it. The revision is placed and routed again in the same outline, with
# the same pins in the same places, so that the chip takes it in the same slot.
[frozen]
start = "build/mps_eco1/eco/mps.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "layout revision 2 keeps release 1.2's slot: its outline, ports and pins; cells, spares, tree and wires are its own"

[[mode]]
name = "func"
sdc = ["constraints/mps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_shift.sdc"]
