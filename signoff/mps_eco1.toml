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
