# Speed grade 1250: the block's functional constraints at an 800 ps core clock.
# Port budgets stay in picoseconds, since the neighbours' clock-to-output and wire do not shrink with the
# period; the scan ports take 30% of the grade's periods and the crossings one core period, 800 ps.

# core and its divided register clock
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 1600 -waveform {0 800} [get_ports cfg_clk]
set_clock_uncertainty -setup 50 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# asynchronous clocks
create_clock -name iommu_clk -period 1250 [get_ports iommu_clk]
set_clock_uncertainty -setup 35 [get_clocks iommu_clk]
set_clock_uncertainty -hold 8 [get_clocks iommu_clk]

create_clock -name net_clk -period 1000 [get_ports net_clk]
set_clock_uncertainty -setup 30 [get_clocks net_clk]
set_clock_uncertainty -hold 8 [get_clocks net_clk]

# scheduled clock groups
# The register files' clock pins are clocked 70 ps ahead of the registers. core_sram_clk (every write clock and the
# read clocks of the segment buffer, descriptor queue and record) meets the macros' 50 ps input hold without hold
# buffers, and the record and queue reads gain the same time. net_sram_clk does the same for the staging read
# address and enable. The tree builds the offset, so before it exists the pins take it as an ideal latency.
set core_sram_clk [get_pins {*/wclk u_walker.u_segment_buffer.*/rclk u_slot_tracker.u_descriptor_queue.*/rclk u_slot_tracker.u_record.*/rclk}]
set net_sram_clk [get_pins u_staging.*/rclk]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -70 $core_sram_clk
  set_clock_latency -70 $net_sram_clk
}

# functional mode
# The four clock muxes pass the functional clocks and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/mps_common.tcl

# host fabric interface, north edge
set hfi_inputs [get_ports {hfi_arready hfi_awready hfi_wready hfi_bvalid hfi_bid* hfi_bresp* hfi_rvalid hfi_rid* hfi_rdata* hfi_rresp* hfi_rlast}]
set hfi_outputs [get_ports {hfi_arvalid hfi_araddr* hfi_awvalid hfi_awaddr* hfi_awid* hfi_wvalid hfi_wstrb* hfi_bready hfi_rready}]
set_input_delay {*}[at_mean_arrival core_clk] -max 340 $hfi_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $hfi_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 340 $hfi_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $hfi_outputs

# dirty log, north-west corner
set_input_delay {*}[at_mean_arrival iommu_clk] -max 500 [get_ports {dlog_valid dlog_page*}]
set_input_delay {*}[at_mean_arrival iommu_clk] -min 0 [get_ports {dlog_valid dlog_page*}]
set_output_delay {*}[at_mean_arrival iommu_clk] -max 500 [get_ports dlog_ready]
set_output_delay {*}[at_mean_arrival iommu_clk] -min 0 [get_ports dlog_ready]

# stream, south edge
set_input_delay {*}[at_mean_arrival net_clk] -max 450 [get_ports strm_ready]
set_input_delay {*}[at_mean_arrival net_clk] -min 0 [get_ports strm_ready]
set_output_delay {*}[at_mean_arrival net_clk] -max 450 [get_ports {strm_valid strm_data* strm_last strm_error}]
set_output_delay {*}[at_mean_arrival net_clk] -min 0 [get_ports {strm_valid strm_data* strm_last strm_error}]

# register port and interrupt, west edge
set csr_inputs [get_ports {csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready csr_arvalid csr_araddr* csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp* csr_arready csr_rvalid csr_rdata* csr_rresp* csr_irq}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 935 $csr_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $csr_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max 935 $csr_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $csr_outputs

# scan ports, timed to the clock of their chain
source constraints/mps_scan_chains.tcl
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.3 * 800}] [get_ports {scan_mode scan_en}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_mode scan_en}]
set chain 0
foreach clock $scan_chain_clocks {
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}[at_mean_arrival $clock] -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# crossings
# Staging page pointers, the dirty-log FIFO pointers, reset bridges and status levels cross through synchronizers.
# Each path is held to one core cycle so that a Gray pointer settles before it is sampled, and has no hold check.
foreach {launch capture} {core_clk net_clk net_clk core_clk iommu_clk core_clk core_clk iommu_clk} {
  set_max_delay 800 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# asynchronous resets
# Each reset input enters its own reset synchronizer, bounded like a crossing and without a hold check.
set reset_inputs [get_ports {core_rst_n cfg_rst_n iommu_rst_n net_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
