Release 1.1
===========

Release 1.1 is commit ``9bbb5ac``. It follows release 1.0 with changes to the testbench, the
Interface chapter, the start-state runs, the comparison of the views with sign-off, the netlist
that CI's own checks take when the final views are not built, and the documents. The RTL, the
constraints and the layout scripts are those of release 1.0. A clean checkout of it was
built and signed off in three steps, one after the other in the same checkout: ``make signoff``,
then ``make handoff`` with ``make handoff-check``, then
``signoff run signoff/mps.toml --release --out build/signoff-release``.

The first step rebuilt the block from the RTL through synthesis, the layout stages, the ECO stage,
the GDS and the final views at four threads a stage, ran ``signoff run signoff/mps.toml --record``
and then the project's own checks, in 77 minutes, 49 of them in the sign-off command. The routed
layout came out identical to that of release 1.0: ``build/mps/eco/mps.def`` has the same SHA-256
(``bf6479b17e6d1abe``), and so has the extraction (``1f47d9a7abbcb420``). Every figure of the
layout is therefore that of release 1.0, measured again.

Whole sign-off
--------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        19 of 19 items passed
   PASS  macros       11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       19 of 19 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          26 of 26 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_net_cycles_per_page=65 synth_cells=48415 die_area_um2=21530 core_area_um2=20743 
   cell_area_um2=9812.8 wire_length_um=5.1431e+05 power_mw=168 period_ns=0.851 setup_slack_ns=0.021187 
   hold_slack_ns=0.009549 timed_endpoints=64618 exceptions=8 excepted_endpoints=358 max_delays_ns=0.85
   SIGNOFF PASS mps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The size check noted 48,377 cells of the 97,000 allowed. Power on the workload run is 168.0 mW, of
which 143.6 mW is in the register files, against 168.1 mW in release 1.0, since the bench's
workload run changed. The bench took 19.6 s of simulation for its twelve runs, coverage was 99.7%
of lines and 99.4% of branches, and 30 of 30 mutants and 20 of 20 control mutants were caught.

Project checks
--------------

.. code-block:: text

   PASS cells            60266 cells, 9812.8 um2
   PASS utilization      73.4% of 20743 um2 (cells, taps and macros), limit 85%
   PASS slvt_share       8.3% of cells (4985), 9.9% of cell area, limit 32%
   PASS hold_buffers     2.60% of cell area (2996 buffers, 254.7 um2), limit 7%
   PASS insertion slow  core_clk    9921 registers,  306.7 to  361.2 ps, at most 380.0 ps
   PASS skew      slow  core_clk     51.9 ps, at most 60 ps
   PASS schedule  slow  core_sram_clk  plan  -70.0 ps, mean  -69.8, pins  -76.9 to  -63.2, within 15.0 ps
   PASS schedule  slow  net_sram_clk   plan  -70.0 ps, mean  -69.3, pins  -72.4 to  -65.5, within 15.0 ps
   PASS scan-shift: 16 chains, 13842 flops, each pattern out of its own scan_out (6 s)
   PASS xcheck: build/mps/synth/mps.v, 15 control outputs known and 6 payloads known while valid, over 4280 samples after each reset (2 s)
   PASS equivalence: build/mps/final/mps.v against the RTL, rtl proved in 24 s, layout proved in 4 s
   PASS utilization            62.0% of 20743 um2 without taps, planned 62%
   PASS utilization            69.2% of 20743 um2 without taps after scan and repair
   PASS scan_chains            16 chains, 13842 of 13842 scan flops stitched, 0 plain flops
   PASS signal_nets                 62203 routed, 0 unrouted, 0 open
   PASS router_drc                  0 violations in build/mps/eco/drc.rpt
   PASS pending                     signoff/pending, 0 keys, 0 on slack, 0 without a reason
   PASS slack hold/func/FF          worst 10.1 ps at u_read_engine.stage_write_data[49]$_DFFE_PP_/SI

Every line of the clock report at both corners, of the floorplan gate at both stages and of the
route gate passed, and all 32 start-state runs passed. The lines above are a selection. The route
gate's slack lines come from the flow's own extraction. The clock report wrote the skew schedule
of the specification from this layout again, with the same figures.

Hand-off views
--------------

``make handoff`` wrote the views into ``build/mps/handoff/``, and ``make handoff-check`` read them
back with no warning or error.

.. code-block:: text

   PASS abstract               1418 signal pins, 293.166 x 73.44 um
   PASS link                   mps_top with u_mps
   PASS pins slow              1418 pins as in the abstract
   PASS pins typical           1418 pins as in the abstract
   PASS pins fast              1418 pins as in the abstract
   PASS connections            every pin of u_mps on a net of the top
   PASS messages views: none in build/mps/handoff/check/views.log
   PASS link                   final netlist
   PASS read func              build/mps/handoff/mps_func.sdc
   PASS clocks func            core_clk cfg_clk iommu_clk net_clk
   PASS read shift             build/mps/handoff/mps_shift.sdc
   PASS clocks shift           scan_clk
   PASS messages constraints: none in build/mps/handoff/check/constraints.log

The manifest names commit ``9bbb5ac`` and a tree with two files changed by the sign-off run
itself, ``runs/signoff.csv`` (its ``--record``) and ``doc/skew_schedule.rst`` (the clock report,
which names the commit); both were committed afterwards as records. Every view has the checksum of
release 1.0 except three. The GDS differs only in the dates of its library and cell records (239
records, the same size), and the two clock reports only in the commit that they name.

.. code-block:: text

   a463d20d3c1fda95a92b356ed62dc81364c9cb284346b3553b2928d70b8a66ed  mps.gds
   2ca66b5c4151903fe1305d476662e55f089cff9c6b55b1b799a1f723cd31450e  mps.lef
   57fecc09c86ccd611abca7fff87eaa3bd1a0d4d03bdbf8eb1c5f951a47bcd8a8  mps.v
   1f47d9a7abbcb420d35683b3b7ff167314fd7c3f8caeb764f127ee4983f7c169  mps.spef
   31ee6a629a9d907e82a2fe082c2cb349bc10f5b3f701e8753f54ceda5664f0a8  mps_slow.lib
   799548d8c17fb0910997fe81f9d71128ec954390e7d05bac94c0cfaea6ae4bf1  mps_typical.lib
   d06c9e32c7df7ed52200c7d093bc12553608bdcb07714adf5061aa538fc0ef24  mps_fast.lib
   1a6d6e13727ea2ad9b4886411f90bc6663226502a95b8e5c4d8c82acbb9f383c  mps_physical.v
   8dfee33e05c12a29ea870ef4402585cf3ec05827e3cbb20fc44c36ff07f734d1  mps_func.sdc
   37a5b27f288283d02c85dcde577eb71f5a1cf4b120299ffbf68c544349153550  mps_shift.sdc
   f9696e1b8e6d29f8388e900751eaec2c2f580b7c8e605696533af153463cce41  mps_scan_chains.txt
   c5f0ae10e3d1a1b74274db4e5c59025f8ba485e5c821624d5bbbfcd8201ba7d4  mps_scan_order.txt
   ee54556f4c04b443881dcc4a80460561fa89e1d0b759e6ece0e7c1a3582e8ba6  mps_clocks_slow.rpt
   6154e352292cd5f464e8df87452ebf9f9d97357c5f542962c161270bad28a559  mps_clocks_fast.rpt

Release run
-----------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  bench        19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       19 of 19 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          26 of 26 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
   figures: bench_net_cycles_per_page=65 synth_cells=48415 die_area_um2=21530 core_area_um2=20743 
   cell_area_um2=9812.8 wire_length_um=5.1431e+05 power_mw=168 period_ns=0.851 setup_slack_ns=0.021187 
   hold_slack_ns=0.009549 timed_endpoints=64618 exceptions=8 excepted_endpoints=358 max_delays_ns=0.85
   SIGNOFF PASS mps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 46 minutes. Nothing is open in ``signoff/pending``, and the record check
compared the run's figures with the recorded ``runs/signoff.csv`` and passed 16 of 16.

Not run
-------

CI was not run in the release checkout. The protocol models (``make model``) were not run again,
since neither the RTL nor the plan changed. The chip-level timing of the views under a top with
the neighbours' budgets was not made.
