Release 1.2
===========

Release 1.2 is ECO 1, level ``mps_eco1``, built from the sources of commit ``c576e9e``. A clean
checkout of that commit was built and signed off in three steps, one after the other in the same
checkout: ``make signoff``, then ``make eco1-handoff`` with ``make eco1-handoff-check``, then
``signoff run signoff/mps_eco1.toml --release --out build/signoff-release``.

The first step rebuilt the block from the RTL through synthesis, the layout stages, the ECO stage,
the GDS and the final views, then ECO 1 from its patched copy through its stage, GDS and views,
at four threads a stage. It ran ``signoff run signoff/mps.toml --record`` and the block's own
checks, then ``signoff run signoff/mps_eco1.toml --record``, the ECO's own checks and the patched
bench on the released RTL, in 72 minutes. The block's routed layout came out identical to that
of release 1.1: ``build/mps/eco/mps.def`` has its SHA-256 (``bf6479b17e6d1abe``), and so has the
extraction (``1f47d9a7abbcb420``). The ECO layout came out identical to the one measured in
``runs/eco1.rst`` (DEF ``ca11fe165bafb8b1``, extraction ``502c824a9fe08172``).

Whole sign-off
--------------

.. code-block:: text

   SIGNOFF PASS mps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mps_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 27 changes
           note: clock_tree: frozen.except allows 8 changes
   PASS  goals        6 of 6 items passed
   figures: cells_added=379 cells_removed=27 cells_resized=0 cells_moved=0 nets_rerouted=914

Record is not applicable in a run with ``--record``, which wrote the figures to
``runs/signoff.csv``. Every own check passed, for the block and for the ECO:

.. code-block:: text

   PASS slvt_share       8.8% of cells (5356), 10.4% of cell area, limit 32%
   PASS hold_buffers     2.58% of cell area (2996 buffers, 254.7 um2), limit 7%
   PASS insertion slow  core_clk    9926 registers,  307.2 to  361.4 ps, at most 380.0 ps
   PASS skew      slow  core_clk     51.6 ps, at most 60 ps
   PASS schedule  slow  core_sram_clk  plan  -70.0 ps, mean  -69.9, pins  -76.9 to  -63.3, within 15.0 ps
   PASS signal_nets                 62555 routed, 0 unrouted, 0 open
   PASS router_drc                  0 violations in build/mps_eco1/eco/drc.rpt
   PASS equivalence: build/mps_eco1/final/mps.v against the RTL, rtl proved in 12 s, layout proved in 4 s
   PASS scan-shift: 16 chains, 13850 flops, each pattern out of its own scan_out (2 s)
   PASS xcheck: build/mps_eco1/final/mps.v, 15 control outputs known and 6 payloads known while valid, ...
   PASS scan_chains            16 chains, 13850 of 13850 scan flops stitched, 0 plain flops
   PASS reset_all/idle_resets fails on the released RTL: STATUS did not show IDLE within 2000 ns (last read 00000000)

The last line is one of 25, one for each ECO case of the bench. The check that the ECO netlist
is refused against the released RTL passed too, naming the new flops as unpaired. Its script has
since moved to ``tools/``, as it reads the equivalence tool's report, and judges the same. The block's own checks passed
with the figures of release 1.1, the 32 start-state runs included.

Hand-off
--------

``make eco1-handoff`` wrote the views of the ECO layout to ``build/mps_eco1/handoff/`` with their
manifest, and ``make eco1-handoff-check`` read them back with no warning or error:

.. code-block:: text

   PASS abstract               1418 signal pins, 293.166 x 73.44 um
   PASS pins slow              1418 pins as in the abstract
   PASS pins typical           1418 pins as in the abstract
   PASS pins fast              1418 pins as in the abstract
   PASS messages views: none in build/mps_eco1/handoff/check/views.log
   PASS messages constraints: none in build/mps_eco1/handoff/check/constraints.log

The manifest names commit ``c576e9e``, with ``runs/signoff.csv`` and ``doc/skew_schedule.rst``
changed by the first step, as the run leaves them. The chain table gives chains 0, 2 and 10 as
994, 995 and 301 flops; chain 2 now ends inverted.

Release run
-----------

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS mps_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 25 minutes. ``signoff/pending`` is empty, so nothing is open at the release bars.

========================== ===================== =====================
Figure                     Release 1.1           Release 1.2
========================== ===================== =====================
setup, SS                  +21.2 ps              +21.2 ps
hold, SS / TT / FF         +28.7 / +19.2 / +9.5  +28.7 / +19.2 / +9.5
IR drop VDD / VSS          2.02% / 2.07%         2.02% / 2.07%
power, workload            168.0 mW              168.1 mW
cell area (sign-off)       9,813 um2             9,870 um2
synthesized cells          48,415                48,335 (patched copy)
wire length                514,312 um            518,991 um
timed endpoints            64,618                64,650
========================== ===================== =====================

Not run in this release: the protocol models (``make model``), since the ECO changes no protocol
state that they model. CI is not part of the release run. It ran in a fresh clone with an empty
HOME on commit ``768ba77`` and again on ``f53c4df``, after the refusal check's move, and passed
19 of 19 steps both times, in 32 and 31 minutes.
