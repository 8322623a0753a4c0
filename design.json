{"top": "mps",
 "files": ["rtl/mps_pkg.sv", "rtl/mps_sync.sv", "rtl/mps_reset_sync.sv", "rtl/mps_clock_gate.sv", "rtl/mps_clock_mux.sv", "rtl/mps_sram_1r1w.sv",
           "rtl/mps_csr.sv", "rtl/mps_harvester.sv", "rtl/mps_walker.sv", "rtl/mps_dlog_fifo.sv", "rtl/mps_slot_tracker.sv",
           "rtl/mps_read_engine.sv", "rtl/mps_staging.sv", "rtl/mps_framer.sv", "rtl/mps.sv"],
 "inc": [],
 "clocks": [{"port": "core_clk", "period_ns": 0.851, "target_ns": 0.851},
            {"port": "cfg_clk", "period_ns": 1.702, "target_ns": 1.702},
            {"port": "iommu_clk", "period_ns": 1.25, "target_ns": 1.25},
            {"port": "net_clk", "period_ns": 1.0, "target_ns": 1.0},
            {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}],
 "reset": {"port": "core_rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false},
                 {"port": "iommu_rst_n", "active": "low", "sync": false},
                 {"port": "net_rst_n", "active": "low", "sync": false}],
 "bench": {"top": "mps_tb", "files": ["macros/fakeregfile_128x64.sv", "macros/fakeregfile_64x64.sv", "tb/mps_tb.sv"], "inc": [], "data": [],
           "seconds": 40, "timescale": "1ns/1ps", "plusargs": ["+test=workload"]},
 "spec": "doc/specification.rst", "model": "tb/mps_model.sv",
 "macros": ["fakeregfile_128x64", "fakeregfile_64x64"], "platform": "asap7",
 "flow": {"config": "flow/config.tcl", "sdc": ["constraints/mps_func.sdc"]},
 "goal": {"figure": "bench_net_cycles_per_page", "claimed": null},
 "lineage": {"kind": "own", "documents": []}}
