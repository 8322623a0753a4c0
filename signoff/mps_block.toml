# the block's supply sources, crossings, macros and scan, shared by the block, its ECOs and its speed grade

# cfg_clk is core_clk divided by two at the clock generator, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# Drop is judged at the slow corner. The block is fed from one row of bumps across its middle, each rail's
# bumps 43.2 um apart and the rails' bumps interleaved. A bump's 16 um pad lands on every M9 strap of its
# rail under it (two or three at the 5.4 um strap pitch), and each such strap takes a source point at
# three heights within the pad.
[power]
corner = "SS"
sources.VDD = [
  ["M9", 26.38, 30.72], ["M9", 26.38, 36.72], ["M9", 26.38, 42.72],
  ["M9", 31.78, 30.72], ["M9", 31.78, 36.72], ["M9", 31.78, 42.72],
  ["M9", 37.18, 30.72], ["M9", 37.18, 36.72], ["M9", 37.18, 42.72],
  ["M9", 69.58, 30.72], ["M9", 69.58, 36.72], ["M9", 69.58, 42.72],
  ["M9", 74.98, 30.72], ["M9", 74.98, 36.72], ["M9", 74.98, 42.72],
  ["M9", 80.38, 30.72], ["M9", 80.38, 36.72], ["M9", 80.38, 42.72],
  ["M9", 112.78, 30.72], ["M9", 112.78, 36.72], ["M9", 112.78, 42.72],
  ["M9", 118.18, 30.72], ["M9", 118.18, 36.72], ["M9", 118.18, 42.72],
  ["M9", 123.58, 30.72], ["M9", 123.58, 36.72], ["M9", 123.58, 42.72],
  ["M9", 155.98, 30.72], ["M9", 155.98, 36.72], ["M9", 155.98, 42.72],
  ["M9", 161.38, 30.72], ["M9", 161.38, 36.72], ["M9", 161.38, 42.72],
  ["M9", 166.78, 30.72], ["M9", 166.78, 36.72], ["M9", 166.78, 42.72],
  ["M9", 199.18, 30.72], ["M9", 199.18, 36.72], ["M9", 199.18, 42.72],
  ["M9", 204.58, 30.72], ["M9", 204.58, 36.72], ["M9", 204.58, 42.72],
  ["M9", 209.98, 30.72], ["M9", 209.98, 36.72], ["M9", 209.98, 42.72],
  ["M9", 242.38, 30.72], ["M9", 242.38, 36.72], ["M9", 242.38, 42.72],
  ["M9", 247.78, 30.72], ["M9", 247.78, 36.72], ["M9", 247.78, 42.72],
  ["M9", 253.18, 30.72], ["M9", 253.18, 36.72], ["M9", 253.18, 42.72],
  ["M9", 285.58, 30.72], ["M9", 285.58, 36.72], ["M9", 285.58, 42.72],
  ["M9", 290.98, 30.72], ["M9", 290.98, 36.72], ["M9", 290.98, 42.72],
]
sources.VSS = [
  ["M9", 2.08, 30.72], ["M9", 2.08, 36.72], ["M9", 2.08, 42.72],
  ["M9", 7.48, 30.72], ["M9", 7.48, 36.72], ["M9", 7.48, 42.72],
  ["M9", 12.88, 30.72], ["M9", 12.88, 36.72], ["M9", 12.88, 42.72],
  ["M9", 45.28, 30.72], ["M9", 45.28, 36.72], ["M9", 45.28, 42.72],
  ["M9", 50.68, 30.72], ["M9", 50.68, 36.72], ["M9", 50.68, 42.72],
  ["M9", 56.08, 30.72], ["M9", 56.08, 36.72], ["M9", 56.08, 42.72],
  ["M9", 88.48, 30.72], ["M9", 88.48, 36.72], ["M9", 88.48, 42.72],
  ["M9", 93.88, 30.72], ["M9", 93.88, 36.72], ["M9", 93.88, 42.72],
  ["M9", 99.28, 30.72], ["M9", 99.28, 36.72], ["M9", 99.28, 42.72],
  ["M9", 131.68, 30.72], ["M9", 131.68, 36.72], ["M9", 131.68, 42.72],
  ["M9", 137.08, 30.72], ["M9", 137.08, 36.72], ["M9", 137.08, 42.72],
  ["M9", 142.48, 30.72], ["M9", 142.48, 36.72], ["M9", 142.48, 42.72],
  ["M9", 174.88, 30.72], ["M9", 174.88, 36.72], ["M9", 174.88, 42.72],
  ["M9", 180.28, 30.72], ["M9", 180.28, 36.72], ["M9", 180.28, 42.72],
  ["M9", 185.68, 30.72], ["M9", 185.68, 36.72], ["M9", 185.68, 42.72],
  ["M9", 218.08, 30.72], ["M9", 218.08, 36.72], ["M9", 218.08, 42.72],
  ["M9", 223.48, 30.72], ["M9", 223.48, 36.72], ["M9", 223.48, 42.72],
  ["M9", 228.88, 30.72], ["M9", 228.88, 36.72], ["M9", 228.88, 42.72],
  ["M9", 261.28, 30.72], ["M9", 261.28, 36.72], ["M9", 261.28, 42.72],
  ["M9", 266.68, 30.72], ["M9", 266.68, 36.72], ["M9", 266.68, 42.72],
  ["M9", 272.08, 30.72], ["M9", 272.08, 36.72], ["M9", 272.08, 42.72],
]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by placement; scan_out is tied low in the RTL"
