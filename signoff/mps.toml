include = "signoff/mps.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two at the clock generator, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]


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

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are 4-byte aligned and address bits 1:0 are ignored, as the interface chapter states"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous reset input, synchronized by its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous reset input, synchronized by its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["iommu_rst_n"]
to = ["u_iommu_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous reset input, synchronized by its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["net_rst_n"]
to = ["u_net_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous reset input, synchronized by its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_dlog_fifo.clear_acknowledge", "u_dlog_fifo.clear_needed", "u_dlog_fifo.clear_request", "u_dlog_fifo.read_gray", "u_dlog_fifo.write_gray", "u_staging.commit_gray", "u_staging.core_clear_acknowledge", "u_staging.core_clear_request", "u_staging.net_clear_acknowledge", "u_staging.net_clear_request", "u_staging.release_gray"]
reason = "Gray page and entry pointers and four-phase clear levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_staging.entry_error", "u_staging.entry_generation", "u_staging.entry_page", "u_staging.entry_requeued", "u_staging.entry_sequence"]
reason = "header FIFO entries, read by the framer only after the committed Gray pointer has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_dlog_fifo.entry"]
reason = "dirty-log FIFO entries, read by the core only after the write Gray pointer has crossed"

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
