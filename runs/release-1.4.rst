Release 1.4
===========

Release 1.4 signs off the block (``mps``), ECO 1 (``mps_eco1``) and the speed grade 1250
(``mps_1250``), built from the sources of commit ``689076f``. Against release 1.3 it changes the
testbench, the ECO bench patch, the route stage and the route gate, and keeps the RTL, the
constraints, the macro models, the ECO RTL patch and every layout.

Two clean checkouts of that commit ran side by side. The first ran ``make signoff``, which rebuilt
the three levels from the RTL through synthesis, the layout stages, the GDS and the final views at
four threads a stage and ran ``signoff run ... --record`` on each level with the project's own
checks after each, in 153 minutes (18:28 to 21:01 UTC, with the second checkout's runs on the same
15 cores). The second rebuilt the same layouts with ``make all
eco1-final mps_1250-final`` and ran ``signoff run ... --release`` on each level in turn, then ``make mps_1250-checks``,
``make mps_1250-handoff`` and ``make mps_1250-handoff-check``. The three
routed layouts came out identical to release 1.3's in both:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Routed DEF, SHA-256
     - Extraction, SHA-256
   * - ``mps``
     - ``bf6479b17e6d1abe``
     - ``1f47d9a7abbcb420``
   * - ``mps_eco1``
     - ``ca11fe165bafb8b1``
     - ``502c824a9fe08172``
   * - ``mps_1250``
     - ``97e8aab412283fc6``
     - ``46c3bf02aa05feb2``

Whole sign-off
--------------

.. code-block:: text

   SIGNOFF PASS mps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mps_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mps_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: synth_cells=48415 power_mw=168 period_ns=0.851 setup_slack_ns=0.021187 hold_slack_ns=0.009549
   figures: synth_cells=48335 power_mw=168.07 period_ns=0.851 setup_slack_ns=0.021181 hold_slack_ns=0.00954
   figures: synth_cells=48466 power_mw=177.35 period_ns=0.8 setup_slack_ns=0.026881 hold_slack_ns=0.009706
   EXIT 0

With ``--record`` the command writes the figures instead of comparing them ("record" not
applicable); it wrote the same figures as release 1.3's, and ``runs/signoff.csv`` did not change.
Every own check in the run passed (below), and make ended with status 0.

``signoff/pending`` is empty, so each level passes with no listed item.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS mps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   figures: bench_net_cycles_per_page=65 synth_cells=48466 die_area_um2=21530 cell_area_um2=9931.1
     power_mw=177.35 period_ns=0.8 setup_slack_ns=0.026881 hold_slack_ns=0.009706

Bench
-----

Every bench run of the three levels passes, at each level's own period. The twelve runs took
14.0 s (``mps``), 16.7 s (``mps_eco1``) and 21.2 s (``mps_1250``) together in the whole sign-off
run (figure ``rtl_simulation_s``), and 14.5 s, 17.4 s and 16.5 s in the release runs, against 40 s;
both checkouts shared the machine, with a load near 25 on 15 cores. The mutant runs caught every mutant:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Level
     - Mutants, all modules
     - Control logic
     - Coverage, lines / branches
   * - ``mps``
     - 30 of 30
     - 20 of 20
     - 99.7% / 99.4%
   * - ``mps_eco1``
     - 30 of 30
     - 20 of 20
     - 99.7% / 99.4%
   * - ``mps_1250``
     - 30 of 30
     - 20 of 20
     - 99.7% / 99.4%

The errors test of the release 1.3 bench fails at 800 ps and, at the simulator's default seed, at
851 ps, and the release 1.4 test passes at both, as the run record of the directed bench cases shows
with the cases reached at each level and seed.

Own checks
----------

The whole sign-off run gave, after the block's command (excerpts; each line of the run passed):

.. code-block:: text

   PASS cells            60266 cells, 9812.8 um2
   PASS skew      slow  core_clk     51.9 ps, at most 60 ps
   PASS skew      slow  net_clk      44.8 ps, at most 60 ps
   PASS scan-shift: 16 chains, 13842 flops, each pattern out of its own scan_out (3 s)
   PASS equivalence: build/mps/final/mps.v against the RTL, rtl proved in 16 s, layout proved in 3 s
   PASS router_drc                  0 violations in build/mps/eco/drc.rpt
   PASS pending                     signoff/pending, level mps, 0 keys, 0 on its slack, 0 without a reason
   PASS slack hold/func/FF          worst 10.1 ps at u_read_engine.stage_write_data[49]$_DFFE_PP_/SI
   PASS start-states reset_all-random-3: reset_all from random state 3, bench seed 3 (13 s)

after ECO 1's (26 ECO cases, each failing on the released RTL; two shown):

.. code-block:: text

   PASS cells            60618 cells, 9870.0 um2
   PASS equivalence: build/mps_eco1/final/mps.v against the RTL, rtl proved in 21 s, layout proved in 7 s
   PASS eco1-equivalence-unpatched: refused against the released RTL (exit 2), ...
   PASS pending                     signoff/pending, level mps_eco1, 0 keys, 0 on its slack, 0 without a reason
   PASS reset_core/core_reset_drain_window fails on the released RTL: DRAINED clear after a core reset
        in core_clk cycle 6 after the last beat
   PASS reset_all/idle_resets fails on the released RTL: STATUS did not show IDLE within 2000 ns ...

and after the grade's (``make mps_1250-checks``; the same lines in the second checkout):

.. code-block:: text

   PASS skew      slow  core_clk     46.9 ps, at most 60 ps
   PASS ports     slow  hfi_   709 registers, mean 309.3 ps, reference 303.5 ps, within 10 ps
   PASS ports     slow  dlog_  329 registers, mean 322.8 ps, reference 327.9 ps, within 10 ps
   PASS ports     slow  strm_  525 registers, mean 287.5 ps, reference 281.5 ps, within 10 ps
   PASS ports     slow  csr_    99 registers, mean 327.7 ps, reference 327.7 ps, within 10 ps
   PASS ports     fast  strm_  525 registers, mean 201.7 ps, reference 194.3 ps, within 10 ps
   PASS router_drc                  0 violations in build/mps_1250/eco/drc.rpt
   PASS pending                     signoff/pending, level mps_1250, 0 keys, 0 on its slack, 0 without a reason
   PASS slack setup/func/SS         worst 21.5 ps at u_harvester.staged_address[42]$_DFFE_PP_/D
   PASS equivalence: build/mps_1250/final/mps.v against the RTL, rtl proved in 14 s, layout proved in 2 s

Hand-off of the grade
---------------------

``make mps_1250-handoff`` in the second checkout wrote the grade's views from its final layout, each
corner's timing view in a session of its own, and ``make mps_1250-handoff-check`` read them back
under a generated top:

.. code-block:: text

   commit 689076f7f1291678065e5db3f48db9d5481173b7
   tree clean
   PASS abstract               1418 signal pins, 293.166 x 73.44 um
   PASS pins slow              1418 pins as in the abstract
   PASS pins typical           1418 pins as in the abstract
   PASS pins fast              1418 pins as in the abstract
   PASS connections            every pin of u_mps on a net of the top
   PASS clocks func            core_clk cfg_clk iommu_clk net_clk
   PASS clocks shift           scan_clk
   PASS messages constraints: none in build/mps_1250/handoff/check/constraints.log

The manifest gives the extraction's SHA-256 as ``46c3bf02aa05feb2``, as above. The GDS files carry
the time at which they were written, so their hashes differ between the two checkouts and none is
quoted.

CI
--

``make ci`` in a fresh clone of ``689076f`` with an empty HOME passed 26 of 26 steps in 22 minutes
(1,303 s), beside the two sign-off checkouts.

Not run
-------

The ECO 1 hand-off was not rebuilt, since its layout equals release 1.2's. The trunk-holding step
of the route stage is named by no level, so the sign-off runs measured it only through the unchanged
layouts.
