include = ["signoff/mps.limits.toml", "signoff/mps_block.toml"]
design = "design.json"

# the flow's build folder; another layout is judged with -D build=FOLDER
[vars]
build = "build/mps"

[files]
synth = "$build/synth/mps.v"
def = "$build/eco/mps.def"
gds = "$build/final/mps.gds"

[[mode]]
name = "func"
sdc = ["constraints/mps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_shift.sdc"]
