include = "signoff/mps.limits.toml"
design = "design.json"

[files]
synth = "build/mps/synth/mps.v"
def = "build/mps/route/mps.def"
gds = "build/mps/final/mps.gds"

# Drop is judged at the slow corner. The block is fed from one row of bumps across its middle, each rail's
# bumps 43.2 um apart (every second M9 strap pair) and the rails' bumps interleaved; each source stands on its
# strap within the 16 um pad.
[power]
corner = "SS"
sources.VDD = [["M9", 29.28, 30.72], ["M9", 29.28, 36.72], ["M9", 29.28, 42.72], ["M9", 72.48, 30.72], ["M9", 72.48, 36.72], ["M9", 72.48, 42.72], ["M9", 115.68, 30.72], ["M9", 115.68, 36.72], ["M9", 115.68, 42.72], ["M9", 158.88, 30.72], ["M9", 158.88, 36.72], ["M9", 158.88, 42.72], ["M9", 202.08, 30.72], ["M9", 202.08, 36.72], ["M9", 202.08, 42.72], ["M9", 245.28, 30.72], ["M9", 245.28, 36.72], ["M9", 245.28, 42.72], ["M9", 288.48, 30.72], ["M9", 288.48, 36.72], ["M9", 288.48, 42.72]]
sources.VSS = [["M9", 5.08, 30.72], ["M9", 5.08, 36.72], ["M9", 5.08, 42.72], ["M9", 48.28, 30.72], ["M9", 48.28, 36.72], ["M9", 48.28, 42.72], ["M9", 91.48, 30.72], ["M9", 91.48, 36.72], ["M9", 91.48, 42.72], ["M9", 134.68, 30.72], ["M9", 134.68, 36.72], ["M9", 134.68, 42.72], ["M9", 177.88, 30.72], ["M9", 177.88, 36.72], ["M9", 177.88, 42.72], ["M9", 221.08, 30.72], ["M9", 221.08, 36.72], ["M9", 221.08, 42.72], ["M9", 264.28, 30.72], ["M9", 264.28, 36.72], ["M9", 264.28, 42.72]]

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
