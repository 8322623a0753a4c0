Release 1.5
===========

Release 1.5 adds layout revision 2 with spare cells (``mps_r2``) and ECO 2, made on it in metal
only (``mps_r2_eco2``), beside the block (``mps``), ECO 1 (``mps_eco1``) and the speed grade 1250
(``mps_1250``). Its sources are those of commit ``edef067`` (tag ``v1.5``). Against release 1.4 it
keeps the RTL, the constraints, the macro models, ECO 1's RTL patch and the three released layouts.

The sign-off run
----------------

A clean checkout of ``9bd49b8`` ran ``make -j3 signoff SIGNOFF_BARS=--release`` on 15 cores. Make
built the five levels from the RTL through synthesis, the layout stages, the GDS and the final views
in 49 minutes, then ran ``signoff run ... -j 3 --release`` on each level with the project's own
checks after it, in three lanes: ``mps`` then ``mps_r2_eco2``, ``mps_eco1`` then ``mps_r2``, and
``mps_1250``. A level's run took about two and a half hours, most of it in the gate-level runs, so
the second lane's revision would have started late: at 06:08 the revision's level script, as make
had written it, was started by hand beside the three released levels, and its lane was left to wait
for that script's status instead of running it again. Four runs at once took at most 38 GB of the
machine's 47 GB. Make ended with status 2, since two levels' own checks failed, as follows.

Every sign-off run passed. Two levels' own checks failed, each on a fault of the project's make
rules or checks, not of a layout:

- ECO 1's checks failed one line, ``chain_balance`` of the floorplan gate, on ECO 1's released
  layout. The balance rule came in with layout revision 2 and also judged ECO 1's chains, which its
  new flops lengthen (core_clk 992 to 995, as the integration notes list). Commit ``202bb02`` judges
  only each domain's chain count after an ECO and adds a refusal of a layout that has lost a chain to
  the self-test; the placed layouts of the block, the grade and the revision are judged as before.
- ECO 2's hand-off started beside its checks under ``make -j`` and stopped, since the clock report
  that it copies had not yet been written (``No rule to make target
  build/mps_r2_eco2/handoff/mps_clocks_slow.rpt``); its other checks passed. Commit ``edef067`` runs
  a level's checks one after another. The same commit runs the revision's four-state check on its
  final netlist, which holds the spares, where the run's check had read the synthesized netlist.

A clean checkout of ``202bb02``, given the first checkout's build folder, then ran ``make
eco1-checks eco1-bench-unpatched``, and the same checkout at ``edef067`` ran the revision's
four-state check on its final netlist (the command that ``make mps_r2-checks`` now runs) and ``make
eco2-handoff-check``. Every line passed (below). Against ``9bd49b8`` these commits change only
the project's checks, make rules and the design review's text, no input of a layout stage or of a
sign-off run. The whole ``make signoff`` was not run again at ``edef067``.

The routed layouts of the run:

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
   * - ``mps_r2``
     - ``6580f9e451b2e5fd``
     - ``ee486e5baa608399``
   * - ``mps_r2_eco2``
     - ``4d9ccac55c176097``
     - ``d31821f43792e3f1``

The three released layouts are those of release 1.4. The revision's and ECO 2's equal those of the
development builds whose whole sign-off runs recorded their figures in ``runs/signoff.csv``.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS mps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_r2_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mps_r2       PASS  frozen  4 of 4    PASS  goals  2 of 2    PASS  gatesim  24 of 24    PASS  record  16 of 16
   mps_r2_eco2  PASS  frozen  6 of 6    PASS  goals  7 of 7    PASS  gatesim  24 of 24    PASS  record  16 of 16
   figures (mps_r2): synth_cells=48335 cell_area_um2=9966.7 power_mw=169.13 period_ns=0.851
     setup_slack_ns=0.020706 hold_slack_ns=0.008652
   figures (mps_r2_eco2): synth_cells=48561 cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0
     nets_rerouted=11 setup_slack_ns=0.020706 hold_slack_ns=0.008652

The three released levels' figures equal release 1.4's. ECO 2's ``synth_cells`` counts the
resynthesized ECO 2 RTL, the reference of its equivalence. Of the two levels' slacks, only hold at TT
differs by 0.1 ps or more: 15.4 ps on the revision and 15.3 ps on ECO 2. The mutant
runs killed every mutant at each level (``mutants_percent`` and ``control_mutants_percent`` 100), and
the twelve bench runs took 38.6 s (``mps_r2``) and 34.7 s (``mps_r2_eco2``) of the 40 s limit, with
four sign-off runs on the machine.

``signoff/pending`` is empty, so each level passes with no listed item. The ``record`` check of each
run compared its figures with ``runs/signoff.csv`` within its bars, and the file did not change.

Own checks
----------

Excerpts; every line of each level's checks passed but the two named above. After the block's
sign-off (``make cell-report clock-report scan-shift xcheck equivalence check-floorplan check-route
start-states``):

.. code-block:: text

   PASS cells            60266 cells, 9812.8 um2
   PASS skew      slow  core_clk     51.9 ps, at most 60 ps
   PASS chain_balance          core_clk 992 993, cfg_clk 298, iommu_clk 345, net_clk 819 820
   PASS scan-shift: 16 chains, 13842 flops, each pattern out of its own scan_out (6 s)
   PASS equivalence: build/mps/final/mps.v against the RTL, rtl proved in 27 s, layout proved in 5 s
   PASS router_drc                  0 violations in build/mps/eco/drc.rpt
   PASS slack hold/func/FF          worst 10.1 ps at u_read_engine.stage_write_data[49]$_DFFE_PP_/SI

ECO 1's, at ``202bb02`` (26 ECO cases, each failing on the released RTL; one shown):

.. code-block:: text

   PASS cells            60618 cells, 9870.0 um2
   PASS scan_chains            16 chains, 13850 of 13850 scan flops stitched, 0 plain flops
   PASS chain_count            core_clk 992 993 994 995, cfg_clk 301, iommu_clk 345, net_clk 819 820
   PASS equivalence: build/mps_eco1/final/mps.v against the RTL, rtl proved in 25 s, layout proved in 7 s
   PASS eco1-equivalence-unpatched: refused against the unpatched design (exit 2), ...
   PASS reset_core/core_reset_drain_window fails on the released RTL: DRAINED clear after a core reset
        in core_clk cycle 6 after the last beat

The grade's (``make mps_1250-checks``):

.. code-block:: text

   PASS skew      slow  core_clk     46.9 ps, at most 60 ps
   PASS ports     slow  hfi_   709 registers, mean 309.3 ps, reference 303.5 ps, within 10 ps
   PASS ports     fast  strm_  525 registers, mean 201.7 ps, reference 194.3 ps, within 10 ps
   PASS chain_balance          core_clk 992 993, cfg_clk 301, iommu_clk 345, net_clk 819 820
   PASS equivalence: build/mps_1250/final/mps.v against the RTL, rtl proved in 18 s, layout proved in 3 s

The revision's (``make mps_r2-checks mps_r2-handoff-check mapping-trials``; the four-state line at
``edef067``):

.. code-block:: text

   PASS cells            61244 cells, 9966.7 um2
   PASS skew      slow  core_clk     50.9 ps, at most 60 ps
   PASS skew      slow  net_clk      54.8 ps, at most 60 ps
   PASS ports     slow  hfi_   709 registers, mean 309.3 ps, reference 303.5 ps, within 10 ps
   PASS ports     slow  dlog_  329 registers, mean 330.0 ps, reference 327.9 ps, within 10 ps
   PASS ports     fast  hfi_   709 registers, mean 211.4 ps, reference 206.3 ps, within 10 ps
   PASS schedule  slow  core_sram_clk  plan  -70.0 ps, mean  -69.3, pins  -73.2 to  -64.6, within 15.0 ps
   PASS schedule  slow  net_sram_clk   plan  -70.0 ps, mean  -65.1, pins  -73.2 to  -56.6, within 15.0 ps
   PASS utilization            62.4% of 20743 um2 without taps in the fixed outline, at most 66%
   PASS chain_balance          core_clk 1000 1001, cfg_clk 301, iommu_clk 347, net_clk 823 824
   PASS scan-shift: 16 chains, 13946 flops, each pattern out of its own scan_out (7 s)
   PASS xcheck: build/mps_r2/final/mps.v, 15 control outputs known and 6 payloads known while valid,
        over 4280 samples after each reset (3 s)
   PASS equivalence: build/mps_r2/final/mps.v against the RTL, rtl proved in 35 s, layout spare flops
        tied low in the copy: 96, layout proved in 6 s
   PASS spares           704 spares in 48 clusters, 87.01 um2, 0 used
   PASS spare_area       0.87% of the standard-cell area (87.0 of 9966.7 um2); used spares count as function cells
   PASS reach            19.41 um from (20.09, 26.59) to w0, limit 20.0 um, 89700 row points
   FAIL reach            26.49 um from (137.70, 55.22) to n08, limit 20.0 um, 89700 row points
   PASS abstract               1418 signal pins, 293.166 x 73.44 um
   PASS clocks func            core_clk cfg_clk iommu_clk net_clk
   PASS equivalence: build/mps_r2_eco2/map/trial.v against the RTL, rtl proved in 28 s, layout proved in 6 s
   PASS equivalence: build/mps_r2/trial/map/trial.v against the RTL, rtl proved in 28 s, layout proved in 7 s

The FAIL line is the spare report's self-test on the layout less one cluster, whose refusal the
self-test requires. ECO 2's (``make eco2-checks eco2-bench-unpatched``; the hand-off at ``edef067``):

.. code-block:: text

   PASS pause_stop/stop_paused_draining fails on the RTL of mps_r2: a pass stopped with PAUSE kept at 1
        did not end without a second write
   PASS window/id_version fails on the RTL of mps_r2: ID reads 4d500260, expected 4D500360
   PASS reset_cfg_iommu/cfg_reset_meets_stop_pause passes on the RTL of mps_r2 as on ECO 2's: ...
   PASS signal_nets                 62625 routed, 0 unrouted, 0 open
   PASS router_drc                  0 violations in build/mps_r2_eco2/eco/drc.rpt
   PASS equivalence: build/mps_r2_eco2/final/mps.v against the RTL, rtl proved in 29 s, layout spare
        flops tied low in the copy: 96, layout proved in 9 s
   PASS eco2-equivalence-unpatched: refused against the unpatched design (exit 1), unpaired: none
   PASS xcheck: build/mps_r2_eco2/final/mps.v, 15 control outputs known and 6 payloads known while valid,
        over 4280 samples after each reset (3 s)
   PASS spares           700 spares in 48 clusters, 86.75 um2, 4 used
   PASS used             4 spares taken by an ECO, listed above
   PASS abstract               1418 signal pins, 293.166 x 73.44 um
   PASS pins slow              1418 pins as in the abstract
   PASS connections            every pin of u_mps on a net of the top
   PASS clocks func            core_clk cfg_clk iommu_clk net_clk
   PASS clocks shift           scan_clk
   PASS messages constraints: none in build/mps_r2_eco2/handoff/check/constraints.log

The hand-off manifests name their commit and give the extractions' SHA-256 as in the table above.
ECO 2's names ``edef067`` with a clean tree. The revision's names ``9bd49b8`` with one uncommitted
change, ``doc/skew_schedule.rst``, which the block's clock report in the same run had written
again: its tables were unchanged and only its commit line read ``9bd49b8`` for ``689076f``. That file
is committed as the run wrote it. The GDS files carry the time
at which they were written, so their hashes are not quoted.

CI
--

``make ci`` in a fresh clone of ``455f980`` with an empty HOME passed 40 of 40 steps in 45 minutes
(2,714 s), beside the two development sign-off runs. The later source commits (the floorplan DEF's
make rule, the revision's one build a make call, ECO 2's ``nets_rerouted`` goal, the sign-off lanes
and the chain check after an ECO) were not run through CI in this work; the clean checkouts above
ran the same make rules and checks.

Not run
-------

A first release run, from a clean checkout of ``0b7c700`` with all five levels at once, lost the
revision's sign-off run to the machine's memory (its own checks had passed), and the machine was
restarted before the other four ended; none of its results is used here. The whole ``make signoff``
was not run again at ``202bb02`` or ``edef067``: the checks that those commits change were run as
named above, and the block's, the grade's and the revision's other checks are those of the run at
``9bd49b8``. The block's, ECO 1's and the grade's hand-off views were not rebuilt, since their
layouts equal release 1.4's. CI did not run at the commits after ``455f980``.
