Speed grade 1250: trial at 800 ps
=================================

The trial synthesizes release 1.2's function, the released RTL with ECO 1's RTL patch, against the
grade's functional constraints (core_clk 800 ps, cfg_clk 1600 ps) and places it with the block's
flow on release 1.2's floorplan: the same core of 291.006 x 71.28 um, macro row and power grid,
with every pin copied from the block's floorplan. No closure means had been applied. The figures
are from commit ``b6149f0``, whose placed layout (DEF SHA-256 ``e9d91b178d9b3c38``) equals the
first trial's at ``a23f125``. The tables are written by ``scripts/path_classes.py`` from the rows of
``scripts/path_classes.tcl`` as they stand at commit ``cac6829``, at SS, with the placement's
parasitic estimate and ideal clocks, as the placement stage times the design.

Size
----

Synthesis at 800 ps builds faster logic at almost no cost in area, so the starting utilization in
the fixed outline stays at 62.0%, well under the grade's 66% limit.

.. list-table:: Size against release 1.2
   :header-rows: 1
   :widths: 34 18 18

   * - Figure
     - Release 1.2
     - Trial
   * - Synthesized cells
     - 48,354
     - 48,485
   * - Registers
     - 13,850
     - 13,850
   * - Synthesized area with macros, um2
     - 12,860.1
     - 12,867.8
   * - Starting utilization of 20,743 um2
     - 62.0%
     - 62.0%
   * - Placed cells (cell report)
     - 55,150
     - 55,347
   * - Placed cell area, um2
     - 9,047.4
     - 9,096.6
   * - SLVT share after placement
     - 4.4%
     - 3.7%

The release 1.2 column is its synthesized netlist (at 851 ps) placed by the same flow on the same
floorplan under the grade's constraints (``build/trial-851``), which the placement stage repairs
to +11.2 ps. Routed, release 1.2 has 60,618 cells, 9,870.0 um2 of cells and 8.8% SLVT.

Release 1.2 at 800 ps
---------------------

Release 1.2's routed and extracted layout, timed at 800 ps with the grade's constraints and the
flow's extraction, has 42 failing setup endpoints, the worst at -36.3 ps. They are the classes
that the plan names: the harvester's word and address counters, the requeue counter, the mark
counter and the north port path into ``hfi_wvalid``. Every one is a register that feeds itself
through 14 to 27 levels of logic over less than 50 um of wire, except the port path, which runs
80 um from ``hfi_awready``. Paths within cfg_clk, from cfg_clk to core_clk and through the
crossings keep over 30 ps.

.. list-table:: Endpoints by clock pair (release 1.2 at 800 ps)
   :header-rows: 1
   :widths: 16 12 10 12 12

   * - Clock pair
     - Endpoints
     - Failing
     - 0 to 51 ps
     - Worst, ps
   * - core
     - 22278
     - 41
     - 490
     - -36.3
   * - cfg
     - 546
     - 0
     - 0
     - 814.5
   * - cfg to core
     - 134
     - 0
     - 26
     - 31.2
   * - core to cfg
     - 44
     - 0
     - 0
     - 350.8
   * - ports ``hfi_``
     - 829
     - 1
     - 73
     - -13.8
   * - ports ``dlog_``
     - 330
     - 0
     - 0
     - 166.3
   * - ports ``strm_``
     - 1040
     - 0
     - 0
     - 128.7
   * - ports ``csr_``
     - 104
     - 0
     - 0
     - 133.0
   * - ports ``scan_``
     - 32
     - 0
     - 0
     - 116.8
   * - crossings
     - 175
     - 0
     - 0
     - 403.5
   * - resets
     - 4
     - 0
     - 0
     - 399.6
   * - iommu
     - 354
     - 0
     - 0
     - 843.9
   * - net
     - 6609
     - 0
     - 0
     - 212.6

.. list-table:: Listed endpoints by path class (release 1.2 at 800 ps)
   :header-rows: 1
   :widths: 10 30 30 8 8 8 8

   * - Pair
     - Start
     - End
     - Ends
     - Worst, ps
     - Depth
     - Wire, um
   * - core
     - ``u_harvester.next_word``
     - ``u_harvester.next_word``
     - 3
     - -36.3
     - 21
     - 14
   * - core
     - ``u_harvester.next_word``
     - ``u_harvester.staged_address``
     - 7
     - -31.9
     - 23
     - 23
   * - core
     - ``u_harvester.offer_half``
     - ``u_harvester.words_left``
     - 7
     - -23.4
     - 15
     - 13
   * - core
     - ``u_slot_tracker.requeues``
     - ``u_slot_tracker.requeues``
     - 3
     - -15.6
     - 26
     - 16
   * - core
     - ``u_harvester.words_left``
     - ``u_harvester.words_left``
     - 1
     - -15.1
     - 23
     - 25
   * - ports ``hfi_``
     - ``hfi_awready``
     - ``u_harvester.hfi_wvalid``
     - 1
     - -13.8
     - 10
     - 80
   * - core
     - ``u_slot_tracker.mark_hits``
     - ``u_slot_tracker.mark_hits``
     - 2
     - -13.2
     - 27
     - 12
   * - core
     - ``u_harvester.old_word_tag``
     - ``u_harvester.half_landed``
     - 4
     - -12.1
     - 21
     - 25
   * - core
     - ``u_harvester.tag_busy``
     - ``u_harvester.words_harvested``
     - 4
     - -11.6
     - 18
     - 12
   * - core
     - ``u_slot_tracker.g_slot[*].reading``
     - ``u_slot_tracker.free_index``
     - 2
     - -10.9
     - 14
     - 38
   * - core
     - ``u_harvester.offer_half``
     - ``u_harvester.pass_guest_base``
     - 2
     - -9.7
     - 14
     - 47
   * - core
     - ``u_harvester.tag_busy``
     - ``u_harvester.swap_errors``
     - 4
     - -8.5
     - 19
     - 15
   * - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.requeue_quadrant``
     - 1
     - -3.7
     - 13
     - 73
   * - core
     - ``u_harvester.offer_half``
     - ``u_harvester.pass_generation``
     - 1
     - -0.9
     - 13
     - 46

The trial
---------

Placed, the trial has no failing endpoint. Its worst is +23.5 ps, on the descriptor issue path
from the pass's guest base into ``issue_frame``, and six core endpoints lie under 51 ps. Every other
clock pair keeps over 140 ps.

.. list-table:: Endpoints by setup slack (trial), ps
   :header-rows: 1
   :widths: 20 12

   * - Slack
     - Endpoints
   * - 0 to 25
     - 1
   * - 25 to 50
     - 5
   * - 50 to 75
     - 26
   * - 75 to 100
     - 120
   * - 100 to 125
     - 293
   * - 125 to 150
     - 415
   * - 150 to 175
     - 421
   * - 175 to 200
     - 410
   * - 200 to 225
     - 857
   * - 225 and more
     - 28878

.. list-table:: Endpoints by clock pair (trial)
   :header-rows: 1
   :widths: 16 12 10 12 12

   * - Clock pair
     - Endpoints
     - Failing
     - 0 to 51 ps
     - Worst, ps
   * - core
     - 21255
     - 0
     - 6
     - 23.5
   * - cfg
     - 545
     - 0
     - 0
     - 856.3
   * - cfg to core
     - 109
     - 0
     - 0
     - 168.9
   * - core to cfg
     - 44
     - 0
     - 0
     - 353.9
   * - ports ``hfi_``
     - 831
     - 0
     - 0
     - 141.8
   * - ports ``dlog_``
     - 330
     - 0
     - 0
     - 300.7
   * - ports ``strm_``
     - 1040
     - 0
     - 0
     - 174.9
   * - ports ``csr_``
     - 104
     - 0
     - 0
     - 385.3
   * - ports ``scan_``
     - 32
     - 0
     - 0
     - 169.0
   * - crossings
     - 175
     - 0
     - 0
     - 470.2
   * - resets
     - 4
     - 0
     - 0
     - 385.3
   * - iommu
     - 354
     - 0
     - 0
     - 869.9
   * - net
     - 6603
     - 0
     - 0
     - 186.5

.. list-table:: Listed endpoints by path class (trial)
   :header-rows: 1
   :widths: 10 30 30 8 8 8 8

   * - Pair
     - Start
     - End
     - Ends
     - Worst, ps
     - Depth
     - Wire, um
   * - core
     - ``u_harvester.pass_guest_base``
     - ``u_slot_tracker.issue_frame``
     - 3
     - 23.5
     - 18
     - 39
   * - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.requeue_quadrant``
     - 4
     - 29.9
     - 17
     - 113
   * - core
     - ``u_staging.u_release_sync.stage``
     - ``u_staging.pages_sent``
     - 6
     - 48.4
     - 23
     - 220
   * - core
     - ``u_harvester.pass_bitmap_base``
     - ``u_harvester.staged_address``
     - 5
     - 51.7
     - 21
     - 19
   * - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.g_slot[*].waiting``
     - 11
     - 56.6
     - 15
     - 114
   * - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.g_slot[*].requeued``
     - 27
     - 57.2
     - 16
     - 149
   * - core
     - ``u_slot_tracker.g_slot[*].waiting``
     - ``u_slot_tracker.free_index``
     - 7
     - 58.4
     - 15
     - 29
   * - core
     - ``u_slot_tracker.marks_received``
     - ``u_slot_tracker.marks_received``
     - 3
     - 59.2
     - 26
     - 8
   * - core
     - ``u_slot_tracker.mark_hits``
     - ``u_slot_tracker.mark_hits``
     - 3
     - 63.4
     - 23
     - 17
   * - core
     - ``u_harvester.next_word``
     - ``u_harvester.next_word``
     - 3
     - 68.4
     - 20
     - 14
   * - core
     - ``u_walker.load_index``
     - ``u_walker.load_index``
     - 5
     - 70.1
     - 20
     - 8
   * - core
     - ``u_read_engine.read_errors``
     - ``u_read_engine.read_errors``
     - 2
     - 76.1
     - 21
     - 25
   * - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.g_slot[*].redirtied``
     - 14
     - 76.8
     - 15
     - 113
   * - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.mark_hit_quadrant``
     - 2
     - 77.1
     - 16
     - 97
   * - core
     - ``u_walker.word``
     - ``u_walker.word_count``
     - 2
     - 78.2
     - 19
     - 29
   * - core
     - ``u_walker.word``
     - ``u_walker.word``
     - 39
     - 81.4
     - 16
     - 22
   * - core
     - ``u_slot_tracker.issue_quadrant_page``
     - ``u_slot_tracker.issue_hit``
     - 7
     - 83.1
     - 12
     - 120
   * - core
     - ``u_slot_tracker.g_slot[*].reading``
     - ``u_csr.drained_event``
     - 1
     - 89.3
     - 10
     - 95
   * - core
     - ``u_harvester.response_tag``
     - ``u_harvester.swap_errors``
     - 2
     - 91.4
     - 18
     - 29
   * - core
     - ``u_harvester.tag_word_done``
     - ``u_harvester.words_harvested``
     - 1
     - 93.2
     - 18
     - 18
   * - core
     - ``u_harvester.words_left``
     - ``u_harvester.swap_lane``
     - 3
     - 94.3
     - 15
     - 12
   * - core
     - ``u_slot_tracker.record_read_select``
     - ``u_slot_tracker.fetch_page``
     - 1
     - 96.7
     - 7
     - 116
   * - core
     - ``u_slot_tracker.requeues``
     - ``u_slot_tracker.requeues``
     - 1
     - 99.4
     - 23
     - 13

.. list-table:: Worst paths (trial)
   :header-rows: 1
   :widths: 8 8 28 28 7 7 7 7

   * - Slack, ps
     - Pair
     - Start
     - End
     - Depth
     - Wire, um
     - Cells, ps
     - Nets, ps
   * - 23.5
     - core
     - ``u_harvester.pass_guest_base``
     - ``u_slot_tracker.issue_frame``
     - 18
     - 39
     - 571.0
     - 10.4
   * - 29.9
     - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.requeue_quadrant``
     - 15
     - 55
     - 637.4
     - 13.5
   * - 32.3
     - core
     - ``u_harvester.pass_guest_base``
     - ``u_slot_tracker.issue_frame``
     - 17
     - 39
     - 549.7
     - 10.4
   * - 40.5
     - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.requeue_quadrant``
     - 13
     - 93
     - 599.6
     - 18.7
   * - 42.7
     - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.requeue_quadrant``
     - 17
     - 113
     - 609.0
     - 28.2
   * - 48.4
     - core
     - ``u_staging.u_release_sync.stage``
     - ``u_staging.pages_sent``
     - 23
     - 220
     - 589.9
     - 52.4
   * - 51.7
     - core
     - ``u_harvester.pass_bitmap_base``
     - ``u_harvester.staged_address``
     - 20
     - 19
     - 589.9
     - 4.7
   * - 53.3
     - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.requeue_quadrant``
     - 11
     - 75
     - 623.7
     - 12.5
   * - 56.6
     - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.g_slot[*].waiting``
     - 15
     - 44
     - 603.8
     - 12.9
   * - 57.2
     - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.g_slot[*].requeued``
     - 14
     - 106
     - 548.5
     - 44.5
   * - 57.3
     - core
     - ``u_staging.u_release_sync.stage``
     - ``u_staging.pages_sent``
     - 22
     - 219
     - 590.0
     - 52.4
   * - 58.2
     - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.g_slot[*].requeued``
     - 13
     - 62
     - 599.1
     - 22.8
   * - 58.4
     - core
     - ``u_slot_tracker.g_slot[*].waiting``
     - ``u_slot_tracker.free_index``
     - 14
     - 29
     - 565.0
     - 15.0
   * - 59.2
     - core
     - ``u_slot_tracker.marks_received``
     - ``u_slot_tracker.marks_received``
     - 26
     - 8
     - 611.5
     - 2.5
   * - 60.1
     - core
     - ``u_staging.u_release_sync.stage``
     - ``u_staging.pages_sent``
     - 23
     - 219
     - 589.3
     - 52.4
   * - 62.5
     - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.g_slot[*].requeued``
     - 14
     - 43
     - 598.9
     - 12.5
   * - 63.1
     - core
     - ``u_slot_tracker.marks_received``
     - ``u_slot_tracker.marks_received``
     - 26
     - 8
     - 608.1
     - 2.5
   * - 63.4
     - core
     - ``u_slot_tracker.mark_hits``
     - ``u_slot_tracker.mark_hits``
     - 23
     - 16
     - 616.2
     - 3.2
   * - 63.7
     - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.g_slot[*].requeued``
     - 13
     - 27
     - 580.4
     - 17.0
   * - 65.2
     - core
     - ``u_slot_tracker.mark_quadrant_page``
     - ``u_slot_tracker.g_slot[*].requeued``
     - 15
     - 110
     - 577.5
     - 36.8

What each class would need
--------------------------

Each class is named by its registers. None of them fails in the trial, so the closure needs no
means beyond synthesis at 800 ps, and the grade keeps the block's flow.

.. list-table:: Classes and their means
   :header-rows: 1
   :widths: 30 40 30

   * - Class
     - Cause
     - Means if it failed
   * - Harvester counters (``next_word``, ``staged_address``, ``words_left``), ``requeues``, ``mark_hits``
     - Register feeding itself, 14 to 27 levels over a few um. Release 1.2's netlist misses by up to 36 ps.
     - Synthesis at 800 ps (closed here), then SLVT, then a grade patch of the RTL. Skew cannot help.
   * - Descriptor issue (``pass_guest_base`` to ``issue_frame``)
     - Adder of 18 levels over 39 um, +23.5 ps.
     - SLVT and sizing on its adder.
   * - Mark-match loop (``mark_quadrant_page`` to ``requeue_quadrant``, ``waiting``, ``requeued``)
     - 11 to 17 levels, up to 113 um between the quadrant registers and the slots, +29.9 ps.
     - Placement that keeps the loop's registers together, then SLVT. The loop stays one cycle.
   * - Pages sent (``u_release_sync.stage`` to ``pages_sent``)
     - 23 levels and 220 um from the staging synchronizer to the counter, +48.4 ps.
     - Placement of the counter near its synchronizer.
   * - North port into ``hfi_wvalid``
     - 80 um from ``hfi_awready`` in release 1.2, +141.8 ps for the ``hfi_`` ports in the trial.
     - Port registers at their pins.
   * - cfg_clk, cfg_clk to core_clk, crossings, ``csr_`` ports
     - Over 140 ps in the trial.
     - None.

The same flow then builds the tree, routes, repairs after routing and fills. With propagated clocks
the tree stage reads +10.2 ps and the routed stage +12.3 ps, and sign-off's slack check on that
layout (``signoff run signoff/mps_1250.toml --only slack,electrical,clocks``) passes at SS and FF
with +17.5 ps of setup and +9.6 ps of hold. The grade's sign-off is recorded in the grade's own
run record.
