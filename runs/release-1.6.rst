Release 1.6
===========

Release 1.6 repairs two faults of a single core reset as ECO 3 and offers two levels to the chip:
``mps_r2_eco3``, ECO 3 on ECO 2's routed database in metal only, and ``mps_1250_eco3``, ECO 3 on the
speed grade's routed database with new cells. Its sources are those of commit ``9bd833a`` (tag
``v1.6``). The faults and the change are recorded in the run record ECO 3.

The runs
--------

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

Not run in this work: the whole ``make signoff`` of the seven levels from a clean checkout, CI at any
commit of this release, and the five earlier levels' sign-off and checks, whose layouts rebuilt
unchanged.
