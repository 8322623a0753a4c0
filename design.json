{"top": "mps",
 "files": ["rtl/mps_pkg.sv", "rtl/mps_sync.sv", "rtl/mps_reset_sync.sv", "rtl/mps_clock_gate.sv", "rtl/mps_clock_mux.sv", "rtl/mps_sram_1r1w.sv",
           "rtl/mps_csr.sv", "rtl/mps_harvester.sv", "rtl/mps_walker.sv", "rtl/mps_dlog_fifo.sv", "rtl/mps_slot_tracker.sv",
           "rtl/mps_read_engine.sv", "rtl/mps_staging.sv", "rtl/mps_framer.sv", "rtl/mps.sv"],
 "inc": [],
 "clocks": [{"port": "core_clk", "period_ns": 0.851, "target_ns": 0.851},
            {"port": "cfg_clk", "period_ns": 1.702, "target_ns": 1.702},
            {"port": "iommu_clk", "period_ns": 1.25, "target_ns": 1.25},
            {"port": "net_clk", "period_ns": 1.0, "target_ns": 1.0},
            {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}],
 "reset": {"port": "core_rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false},
                 {"port": "iommu_rst_n", "active": "low", "sync": false},
                 {"port": "net_rst_n", "active": "low", "sync": false}],
 "bench": {"top": "mps_tb",
           "files": ["macros/fakeregfile_128x64.sv", "macros/fakeregfile_64x64.sv",
                     "tb/mps_model.sv", "tb/mps_reset_window.sv", "tb/mps_host_fabric.sv", "tb/mps_axi_checker.sv",
                     "tb/mps_csr_master.sv", "tb/mps_csr_checker.sv", "tb/mps_stream_receiver.sv",
                     "tb/mps_stream_checker.sv", "tb/mps_guest_writer.sv", "tb/mps_tb.sv"],
           "inc": ["tb"], "data": [], "seconds": 40, "timescale": "1ns/1ps",
           "plusargs": ["+test=workload", "+test=marks", "+test=duplicates", "+test=backpressure", "+test=errors",
                        "+test=pause_stop", "+test=window", "+test=reset_core", "+test=reset_net",
                        "+test=reset_cfg_iommu", "+test=reset_all", "+test=scan_clock"]},
 "spec": "doc/specification.rst", "model": "tb/mps_model.sv",
 "macros": ["fakeregfile_128x64", "fakeregfile_64x64"], "platform": "asap7",
 "flow": {"config": "flow/config.tcl", "sdc": ["constraints/mps_func.sdc"]},
 "goal": {"figure": "bench_net_cycles_per_page", "claimed": null},
 "lineage": {"kind": "own", "documents": []}}
