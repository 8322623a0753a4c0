include = "signoff/mps.limits.toml"
design = "design.json"

[files]
synth = "build/mps/synth/mps.v"
def = "build/mps/route/mps.def"
gds = "build/mps/final/mps.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
