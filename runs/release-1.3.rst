Release 1.3
===========

Release 1.3 adds the speed grade 1250, level ``mps_1250``, built from the sources of commit
``60e2dba``. A clean checkout of that commit was built and signed off in two steps, one after the
other in the same checkout: ``make signoff``, then ``make mps_1250-handoff`` with
``make mps_1250-handoff-check``. The grade's sign-off is open for the listed bench items, so no
``--release`` run was made for it.

The first step rebuilt the block, ECO 1 and the grade from the RTL through synthesis, the layout
stages, the GDS and the final views, at four threads a stage. It ran ``signoff run ... --record``
on each level with the project's own checks after each, in 121 minutes. The block's routed layout
came out identical to release 1.1's (DEF ``bf6479b17e6d1abe``, extraction ``1f47d9a7abbcb420``) and
ECO 1's to release 1.2's (DEF ``ca11fe165bafb8b1``, extraction ``502c824a9fe08172``). The grade's
layout is the one measured in its run record (DEF ``97e8aab412283fc6``, extraction
``46c3bf02aa05feb2``).

Whole sign-off
--------------

.. code-block:: text

   SIGNOFF PASS mps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mps_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mps_1250 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, levels, faults, record
   OPEN  bench        18 of 19 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  frozen       4 of 4 items passed
   figures: bench_net_cycles_per_page=65 synth_cells=48466 die_area_um2=21530 cell_area_um2=9931.1
     power_mw=177.35 period_ns=0.8 setup_slack_ns=0.026881 hold_slack_ns=0.009706

Every open item is the bench's errors test at 800 ps, listed in ``signoff/pending`` with its cause:
the test requires a swap whose B follows its R by exactly three core cycles, which its fabric model
draws at random and, at 800 ps, never draws. The same RTL passes it as level ``mps_eco1`` in the same
run. The grade's static drop is 2.17% on VDD and 2.01% on VSS at SS, with 1.6 mW in each macro.

Own checks
----------

All own checks passed on the three layouts: the cell and clock reports, the floorplan and route
gates, scan shift, the four-state check and equivalence, with the start-state runs for the block,
the refusal of the ECO netlist against the released RTL and the patched bench on the released RTL for
ECO 1. On the grade's layout:

.. code-block:: text

   PASS ports     slow  hfi_   709 registers, mean 309.3 ps, reference 303.5 ps, within 10 ps
   PASS ports     slow  strm_  525 registers, mean 287.5 ps, reference 281.5 ps, within 10 ps
   PASS ports     fast  strm_  525 registers, mean 201.7 ps, reference 194.3 ps, within 10 ps
   PASS utilization            62.0% of 20743 um2 without taps in the fixed outline, at most 66%
   PASS scan_chains            16 chains, 13850 of 13850 scan flops stitched, 0 plain flops
   PASS slack setup/func/SS         worst 21.5 ps at u_harvester.staged_address[42]$_DFFE_PP_/D
   PASS slack hold/func/FF          worst 10.4 ps at u_read_engine.stage_write_data[103]$_DFFE_PP_/SI
   PASS equivalence: build/mps_1250/final/mps.v against the RTL, rtl proved in 15 s, layout proved in 3 s

The route gate's slack lines come from the flow's extraction. The clock report wrote the block's
schedule table (``doc/skew_schedule.rst``, now with the port registers' arrivals) and the grade's
(``doc/skew_schedule_1250.rst``), which are committed from this run, with ``runs/signoff.csv``.

Hand-off
--------

``make mps_1250-handoff`` wrote the grade's views to ``build/mps_1250/handoff/`` in 4 minutes,
with the same files as the block's, and ``make mps_1250-handoff-check`` read them back with no
warning or error:

.. code-block:: text

   PASS abstract               1418 signal pins, 293.166 x 73.44 um
   PASS pins slow              1418 pins as in the abstract
   PASS pins fast              1418 pins as in the abstract
   PASS read func              build/mps_1250/handoff/mps_func.sdc
   PASS read shift             build/mps_1250/handoff/mps_shift.sdc

Its manifest names commit ``60e2dba`` with the two generated files above changed in the tree. The
GDS has the SHA-256 ``ad3d0ddac343b5d2``.

CI
--

``make ci`` in a fresh clone with an empty HOME passed 25 of 25 steps on ``60e2dba`` in 21 minutes
and on ``54e24e6``, which moves the layout stages' near-critical report into ``tools/`` and leaves
every layout unchanged, in 24 minutes.

Not run
-------

The grade's ``--release`` run, since its sign-off is open. The ECO 1 hand-off of this checkout was
not rebuilt, since its layout equals release 1.2's.
