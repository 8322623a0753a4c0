Release 1.6
===========

Release 1.6 repairs two faults of a single core reset as ECO 3 and offers two levels to the chip:
``mps_r2_eco3``, ECO 3 on ECO 2's routed database in metal only, and ``mps_1250_eco3``, ECO 3 on the
speed grade's routed database with new cells. Its sources are those of commit ``9bd833a`` (tag
``v1.6``). The faults and the change are recorded in the run record ECO 3.

Release 1.6 is not signed off in the requirements' sense, one run of ``make signoff`` in which every
level gives SIGNOFF PASS and the project's checks pass. In the run below every one of the seven
levels gave SIGNOFF PASS with the release bars, but one of the project's checks failed on a race in
the make rules. It passed when run again after the fix, on the same build; the whole run was not
made again.

The sign-off run
----------------

A clean checkout of ``4205476`` with an empty build folder ran, on 15 cores:

.. code-block:: text

   make -j3 signoff SIGNOFF_BARS=--release \
     SIGNOFF_LANES="mps_r2_eco2,mps mps_r2,mps_eco1 mps_1250_eco3,mps_1250 mps_r2_eco3"

The lanes are the Makefile's four, with the levels of the first three in the other order, so that
the two offered levels and the revision ran first. Against ``9bd833a``, ``4205476`` changes the
records, the documents, the CI steps, the make rules of the early runs, and one make rule that a
clean checkout needed: the same command in a clean checkout of ``a1ec8eb`` stopped at once, with
``No rule to make target 'build/mps_1250/eco/mps.odb', needed by
'build/mps_1250_eco3/eco/inputs.sha256'``, since the grade's routed database had no rule outside the
grade's own folder. ``4205476`` makes it, and the grade's and ECO 2's layout netlists, through
``mps_1250-final`` and ``eco2-final``, so that one make alone builds each folder. Of the inputs of
the sign-off runs, only ``runs/signoff.csv`` differs, by the rows of the two ECO 3 levels that the
release runs compare their figures with.

Make built the seven levels from the RTL to the GDS and the final views in 26 minutes (00:33 to
00:59), and every routed layout came out as released and as in this work's own build:

================= ==================== ====================
Level             DEF SHA-256          SPEF SHA-256
================= ==================== ====================
``mps``           ``bf6479b17e6d1abe`` ``1f47d9a7abbcb420``
``mps_eco1``      ``ca11fe165bafb8b1`` ``502c824a9fe08172``
``mps_1250``      ``97e8aab412283fc6`` ``46c3bf02aa05feb2``
``mps_r2``        ``6580f9e451b2e5fd`` ``ee486e5baa608399``
``mps_r2_eco2``   ``4d9ccac55c176097`` ``d31821f43792e3f1``
``mps_r2_eco3``   ``861eff62d5c256e8`` ``897c212db645e5d8``
``mps_1250_eco3`` ``09b8f75f7b85b1c9`` ``9b912f5fb0dd63c0``
================= ==================== ====================

Then ``signoff run signoff/LEVEL.toml -j 3 --release`` ran on each level, with the level's own checks
after it. The first four runs, ``mps_r2``, ``mps_r2_eco2``, ``mps_r2_eco3`` and ``mps_1250_eco3``, ran side by
side from 00:59 and took 103 to 110 minutes each, most of it in the gate-level runs and the mutants;
their checks took 5 to 10 minutes. The other three, ``mps``, ``mps_eco1`` and ``mps_1250``, started
as their lanes came free (02:52 to 02:57) and took 83 to 104 minutes. Make ended at 04:45, 4 hours 12
minutes after it started, with status 2 for the check below. Four runs at once took at most 43.8 GB
of the machine's 47 GB, three at most 32.0 GB.

.. code-block:: text

   SIGNOFF PASS mps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_r2_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_r2_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mps_1250_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs compare their figures with ``runs/signoff.csv`` and cannot write it (the command
refuses ``--record`` with ``--release``), so its rows stand as the whole runs of this work and of
release 1.5 wrote them. Each run's record check passed: every recorded figure was measured and lies
within its bar. The mutant runs caught 30 of 30 mutants, and 20 of 20 control mutants, at every level. The rows
``release-1.6-clean-LEVEL`` of ``runs/runs.csv`` are this run's. From the
offered levels' reports, the same figures as in the runs before the release run:

.. code-block:: text

   mps_r2_eco3    frozen   base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
   mps_r2_eco3    goals    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 26 (at most 26)
   mps_r2_eco3    slack    setup/func/SS +20.7 ps, hold/shift/FF +8.1 ps (hfi_rdata[7] to u_read_engine.beat_data[7])
   mps_r2_eco3    ir       drop/VDD 2.1362 %, drop/VSS 1.9381 % (at most 3)
   mps_1250_eco3  frozen   ports, pins, pin_order, outline, placement, clock_tree: 0 changes
   mps_1250_eco3  goals    cells_added 16 (at most 16), cells_removed 0, cells_moved 0, nets_rerouted 28 (at most 28)
   mps_1250_eco3  slack    setup/func/SS +26.9 ps, hold/func/FF +9.7 ps
   mps_1250_eco3  ir       drop/VDD 2.1678 %, drop/VSS 2.0062 % (at most 3)

The project's checks
~~~~~~~~~~~~~~~~~~~~

Each level's checks ran after its run, one after another, as the Makefile lists them:

- ``mps``: the cell and clock reports, scan shift, the four-state check, equivalence, the floorplan
  and route gates and the start-state runs. All passed.
- ``mps_eco1``: ``make eco1-checks`` and ``make eco1-bench-unpatched``, in which all 26 ECO cases
  failed on the released RTL, as required. All passed.
- ``mps_1250``: ``make mps_1250-checks``. All passed.
- ``mps_r2``: ``make mps_r2-checks``, ``make mps_r2-handoff-check`` and ``make mapping-trials``. All
  passed. The spare report's self-test refused its layout less one cluster (reach 26.49 um, three
  chain faults), as required.
- ``mps_r2_eco2``: ``make eco2-checks``, ``make eco2-bench-unpatched`` (the six changed cases failed
  on the revision's RTL and the two unchanged ones passed, as required) and ``make
  eco2-handoff-check``. All passed.
- ``mps_r2_eco3``: ``make eco3-checks``, ``make eco3-bench-unpatched`` (all seven changed cases
  failed on ECO 2's RTL, as required) and ``make eco3-handoff-check``. All passed.
- ``mps_1250_eco3``: ``make grade3-checks`` and ``make grade3-handoff-check``. One line failed:
  ``FAIL grade3-equivalence-unpatched: exit 6, with neither an unpaired flop nor a difference
  named``. Every other line passed.

The failure is a fault of the make rules, not of the layout. ``grade3-checks`` gave its route gate,
equivalence and refusal to one make, which under ``-j3`` ran the equivalence and the refusal side by
side. Both synthesize their hints in the same folder (``build/dv/synth-mps_1250_eco3``), so one
emptied it while the other was writing there, and the refusal stopped with ``synthesis for the hints
failed``. ECO 1's, ECO 2's and ECO 3's checks had the same rule and passed in this run, though nothing in
the rule kept their two jobs apart. Commit ``d244115`` runs the three one after another in all four rules.
A clean checkout of ``d244115``, given this run's build folder, then ran ``make -j3 grade3-checks``
(5 minutes, no stage of a layout run again). Every line passed, among them ``PASS
grade3-equivalence-unpatched: refused against the unpatched design (exit 1)``. Against ``4205476``,
``d244115`` changes only these four make rules.

Not run: the whole ``make signoff`` again at ``d244115``. So the release has no single run in which
every level and every check passed. CI passed at the landing of ``a1ec8eb``, in 2,771 s; it does
not run these ECO checks as written in the four rules.

The runs before the release run
-------------------------------

The build folder of this work started empty. ``make -j3 eco2 mps_1250-eco`` rebuilt the five earlier
levels' layouts from the RTL, and each gave its released DEF:

================= ==================== ==============================
Level             DEF SHA-256          Also rebuilt in this work
================= ==================== ==============================
``mps``           ``bf6479b17e6d1abe``
``mps_eco1``      ``ca11fe165bafb8b1``
``mps_1250``      ``97e8aab412283fc6``
``mps_r2``        ``6580f9e451b2e5fd``
``mps_r2_eco2``   ``4d9ccac55c176097`` three times more with ``flow/eco_spares.tcl``, ECO 2's
                                       stage generalized for ECO 3, each with the same DEF
================= ==================== ==============================

The two ECO 3 levels were built with the sources of commit ``ca4bdb3`` by ``make eco3-final
grade3-final``, four threads a stage. Commit ``9bd833a`` leaves their layout edits byte for byte as
they were, since it mends only the spliced netlist of ``make eco3-mapping``. The project's checks
ran on them (``make eco3-checks grade3-checks eco3-handoff-check grade3-handoff-check eco3-mapping
eco3-bench-unpatched``). Then
each level's whole sign-off ran beside the other, ``signoff run signoff/LEVEL.toml -j 5 --record``,
which wrote their rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS mps_r2_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mps_1250_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each took about 75 minutes, most of it in the mutants (74 and 70 minutes) and the gate-level runs
(71 and 67 minutes). Their layouts:

================== ==================== ==================== ==========================
Level              DEF SHA-256          SPEF SHA-256         Frozen against
================== ==================== ==================== ==========================
``mps_r2_eco3``    ``861eff62d5c256e8`` ``897c212db645e5d8`` ECO 2's DEF
``mps_1250_eco3``  ``09b8f75f7b85b1c9`` ``9b912f5fb0dd63c0`` the grade's DEF
================== ==================== ==================== ==========================

From the runs' reports:

.. code-block:: text

   mps_r2_eco3    frozen   base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
   mps_r2_eco3    goals    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 26 (at most 26)
   mps_r2_eco3    slack    setup/func/SS +20.7 ps, hold/shift/FF +8.1 ps (hfi_rdata[7] to u_read_engine.beat_data[7])
   mps_r2_eco3    ir       drop/VDD 2.1362 %, drop/VSS 1.9381 % (at most 3)
   mps_r2_eco3    mutants  30 of 30 caught
   mps_1250_eco3  frozen   ports, pins, pin_order, outline, placement, clock_tree: 0 changes
   mps_1250_eco3  goals    cells_added 16 (at most 16), cells_removed 0, cells_moved 0, nets_rerouted 28 (at most 28)
   mps_1250_eco3  slack    setup/func/SS +26.9 ps, hold/func/FF +9.7 ps
   mps_1250_eco3  ir       drop/VDD 2.1678 %, drop/VSS 2.0062 % (at most 3)
   mps_1250_eco3  mutants  30 of 30 caught

Against their bases' release 1.5 figures, setup, the grade's hold and the IR drop are unchanged. The
delivered top's thinnest hold, on a shift-mode input path that ECO 3 does not touch, read 8.1 ps
where ECO 2's run read 8.7 ps; the path was not traced further.

The project's checks passed on both levels: equivalence with ECO 3's synthesis (proved in 16 and
17 s, the layout in 5 s) and its refusal against the level below, the route gate with no negative
slack and no router violation, the floorplan gate on a copy of the layout less its fill (73.6% and
73.4%, each domain's chain count kept), scan shift through all 16 chains, the four-state check,
the clock report with every interface within 10 ps of release 1.2's, the cell report, the spare
report on the delivered top (15 spares taken, 689 left, reach 19.41 um) and both levels' hand-off
views read back. The spliced netlist of ECO 2's layout netlist with ECO 3's edits proves equal to
ECO 3's synthesis. ``make eco3-bench-unpatched`` sees all seven changed cases fail on ECO 2's RTL.

What failed on the way
----------------------

- The first plan, on the grade's synthesized netlist, moved two PAGES_READ and two ``order_write``
  flops off clock gates that the layout's tree had already split into copies, and the stage stopped
  on four gates left without a load. The plan now reads the base level's layout netlist.
- With one NAND2 driving all thirteen clock-gate enables, the grade missed setup by 31.8 ps at two
  clock gates 130 um from it and broke the slew limit at 13 pins. With a NAND2 a group it loaded
  handshake_done's flop three times over (253 ps of slew, -5.1 ps on the delivered top). One NAND2
  through a buffer a group met both.
- The delivered top's reset buffer that fed a repeater 95 um off broke the slew limit by 7.4 ps; such
  a repeater now stays on the old tree without a load (design review E3-1).
- The grade's first whole run gave errors in its netlist checks (rtl, structure, crossings and
  equiv) and was stopped, since a new cell and its output net had one name; the nets now carry a
  suffix. The floorplan gate first read the filled layouts and failed
  their utilization (86.2%). The clock report's table failed while the plan script was not yet
  committed, since it traces the layout's sources to a commit. Each was mended and run again.
