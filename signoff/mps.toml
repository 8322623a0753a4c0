include = "signoff/mps.limits.toml"
design = "design.json"

[files]
synth = "build/mps/synth/mps.v"
def = "build/mps/place/mps.def"
gds = "build/mps/final/mps.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by placement; scan_out is tied low in the RTL"
