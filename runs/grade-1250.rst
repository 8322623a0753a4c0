Speed grade 1250
================

Level ``mps_1250`` is release 1.2's function, the released RTL with ECO 1's RTL patch, implemented
again for an 800 ps core_clk (cfg_clk 1600 ps) in release 1.2's outline, with its pins copied from
the block's floorplan and its macro row and grid rebuilt in the same places. The figures below are
from the layout of commit ``60e2dba`` (routed DEF SHA-256 ``97e8aab412283fc6``, extraction
``46c3bf02aa05feb2``), from ``make mps_1250-checks`` on it, and from sign-off's slack and electrical
checks on it; power and drop come from the whole sign-off run of that commit in a clean checkout,
which rebuilt the same layout (release record Release 1.3). Release 1.2's figures are from its
rebuilt layout (DEF ``ca11fe165bafb8b1``).

Closure
-------

The trial (``runs/grade-1250-trial.rst``) showed that synthesis at 800 ps closes every timing
class that release 1.2's netlist misses at that period: release 1.2's own layout timed at 800 ps
has 42 failing endpoints, down to -36.3 ps, all of them loop and counter registers of the harvester
and the slot tracker and one north port path, while the trial's placement has none. The block's flow
then built, routed and repaired the trial, and sign-off's slack check passed it with +17.5 ps of
setup and +9.6 ps of hold. No means after the first was needed for timing, and no RTL patch.

.. list-table:: Decisive runs
   :header-rows: 1
   :widths: 20 30 25 25

   * - Run
     - Class
     - Gain
     - Cost
   * - Synthesis at 800 ps
     - Core loops and counters (``next_word``, ``staged_address``, ``words_left``, ``requeues``,
       ``mark_hits``) and the ``hfi_awready`` port path
     - Worst setup from -36.3 ps (release 1.2's layout at 800 ps) to +23.5 ps placed and +17.5 ps at
       sign-off; no failing endpoint
     - 131 more synthesized cells (48,485 against 48,354), 7.7 um2 more area; utilization 62.0%
   * - Scheduled groups planned again
     - Register-file inputs and reads
     - Both groups stay at -70 ps: writes keep 115 ps of setup at SS and 27 ps of hold at FF
     - None
   * - Clock tree (settings of the tree stage)
     - Same-slot arrivals of the ``hfi_`` and ``strm_`` port registers and the staging read clocks
     - ``hfi_`` from +12.9 to +5.8 ps of release 1.2 at SS (+11.8 to +5.5 at FF); latest staging read
       clock from 15.3 to 8.6 ps off plan
     - 1,230 of the 1,234 port registers on 10 branches of their own; sign-off setup +26.9 ps, hold +9.7 ps at FF

The trial's clock report failed the same-slot check twice: the ``hfi_`` port registers arrived
12.9 ps later than release 1.2's at SS, and one staging read clock pin stood 15.3 ps from its plan
of -70 ps. The cause lay in routing, not in the tree: both trunks run on M6 along the middle row,
and over the first staging slices (x 104 to 121 um) every M6 track is taken by signal wires, so the
router took one trunk round by y 26 um. The trial's core_clk segment grew from 165 to 200 um, and
the registers behind it arrived 13 to 20 ps late. The placement estimate that the tree stage works
from does not see this. Four attempts followed, each measured on the routed layout:

- Sizing the leaves of the ``hfi_`` port registers moved them by only 0.7 ps.
- Hanging those registers on their taps without a branch moved them 70 ps, far past the target.
- A branch of their own on each tap, padded to 10 ps ahead of the clock's mean, put ``hfi_`` within
  10 ps, but net_clk's trunk then took the detour instead and ``strm_`` read +12.6 ps. The same with
  a ``strm_`` branch at -8 ps read +11.3 ps, and moving net_clk's trunk a whole grid pitch south
  lengthened its stubs to the register-file branches and made ``strm_`` 18.9 ps late.
- The port branches for both interfaces, with net_clk's trunk half a row (1.08 um) south of
  core_clk's so that the two do not compete for one track, passed every clock check. This is the
  grade's setting (``mps_1250/flow.tcl``), and the tree stage takes it only where a level names it.

Which trunk the router detours is not under the flow's control. The layout is reproducible at the
flow's fixed thread count, but a change upstream of routing can bring the detour back, and the
port branches then hold each interface within about 10 ps only if the detour falls on one segment.

Before and after by class
-------------------------

Release 1.2 at 800 ps and the trial's classes are tabulated in the trial's record. On the grade's
routed layout, timed at SS with the flow's extraction:

.. list-table:: Endpoints by clock pair (grade, routed)
   :header-rows: 1
   :widths: 16 12 10 12 12

   * - Clock pair
     - Endpoints
     - Failing
     - 0 to 51 ps
     - Worst, ps
   * - core
     - 22596
     - 0
     - 44
     - 21.6
   * - cfg
     - 547
     - 0
     - 0
     - 825.7
   * - cfg to core
     - 109
     - 0
     - 0
     - 154.7
   * - core to cfg
     - 44
     - 0
     - 0
     - 337.1
   * - ports ``hfi_``
     - 832
     - 0
     - 0
     - 89.6
   * - ports ``dlog_``
     - 330
     - 0
     - 0
     - 235.6
   * - ports ``strm_``
     - 1040
     - 0
     - 0
     - 112.4
   * - ports ``csr_``
     - 104
     - 0
     - 0
     - 186.4
   * - ports ``scan_``
     - 32
     - 0
     - 0
     - 134.8
   * - crossings
     - 175
     - 0
     - 0
     - 446.6
   * - resets
     - 4
     - 0
     - 0
     - 425.9
   * - iommu
     - 354
     - 0
     - 0
     - 861.2
   * - net
     - 6617
     - 0
     - 0
     - 205.5

Worst endpoints
---------------

Both layouts, timed with their own constraints and the flow's extraction at SS and FF
(``scripts/hold_paths.tcl``). Release 1.2's period is 851 ps, the grade's 800 ps.

.. list-table:: Ten worst setup endpoints at SS
   :header-rows: 1
   :widths: 8 34 34 8 34 34

   * - Release 1.2, ps
     - Endpoint
     - Start point
     - Grade, ps
     - Endpoint
     - Start point
   * - 14.7
     - ``u_harvester.next_word[33]$_DFFE_PP_/D``
     - ``u_harvester.next_word[0]$_DFFE_PP_/QN``
     - 21.6
     - ``u_harvester.staged_address[42]$_DFFE_PP_/D``
     - ``u_harvester.pass_bitmap_base[0]$_DFFE_PP_/QN``
   * - 19.1
     - ``u_harvester.staged_address[38]$_DFFE_PP_/D``
     - ``u_harvester.next_word[0]$_DFFE_PP_/QN``
     - 23.6
     - ``u_walker.load_index[27]$_DFFE_PP_/D``
     - ``u_walker.load_index[0]$_DFFE_PP_/QN``
   * - 24.5
     - ``u_harvester.staged_address[39]$_DFFE_PP_/D``
     - ``u_harvester.next_word[0]$_DFFE_PP_/QN``
     - 26.4
     - ``u_slot_tracker.mark_hits[31]$_DFFE_PP_/D``
     - ``u_slot_tracker.mark_hits[1]$_DFFE_PP_/QN``
   * - 27.6
     - ``u_harvester.words_left[2]$_DFFE_PP_/D``
     - ``u_harvester.offer_half$_DFFE_PP_/QN``
     - 29.9
     - ``u_slot_tracker.mark_hits[30]$_DFFE_PP_/D``
     - ``u_slot_tracker.mark_hits[1]$_DFFE_PP_/QN``
   * - 32.3
     - ``u_harvester.next_word[32]$_DFFE_PP_/D``
     - ``u_harvester.next_word[0]$_DFFE_PP_/QN``
     - 30.7
     - ``u_harvester.words_left[30]$_DFFE_PP_/D``
     - ``u_harvester.words_left[0]$_DFFE_PP_/QN``
   * - 32.5
     - ``u_harvester.words_left[3]$_DFFE_PP_/D``
     - ``u_harvester.offer_half$_DFFE_PP_/QN``
     - 30.9
     - ``u_harvester.staged_address[34]$_DFFE_PP_/D``
     - ``u_harvester.pass_bitmap_base[0]$_DFFE_PP_/QN``
   * - 32.6
     - ``u_harvester.staged_address[43]$_DFFE_PP_/D``
     - ``u_harvester.next_word[0]$_DFFE_PP_/QN``
     - 31.5
     - ``u_walker.load_index[31]$_DFFE_PP_/D``
     - ``u_walker.load_index[0]$_DFFE_PP_/QN``
   * - 35.1
     - ``u_harvester.words_left[13]$_DFFE_PP_/D``
     - ``u_harvester.offer_half$_DFFE_PP_/QN``
     - 32.5
     - ``u_walker.load_index[32]$_DFFE_PP_/D``
     - ``u_walker.load_index[0]$_DFFE_PP_/QN``
   * - 35.1
     - ``u_harvester.words_left[29]$_DFFE_PP_/D``
     - ``u_harvester.offer_half$_DFFE_PP_/QN``
     - 33.7
     - ``u_harvester.words_left[31]$_DFFE_PP_/D``
     - ``u_harvester.words_left[0]$_DFFE_PP_/QN``
   * - 35.1
     - ``u_harvester.words_left[30]$_DFFE_PP_/D``
     - ``u_harvester.offer_half$_DFFE_PP_/QN``
     - 34.9
     - ``u_walker.load_index[28]$_DFFE_PP_/D``
     - ``u_walker.load_index[0]$_DFFE_PP_/QN``

.. list-table:: Ten worst hold endpoints at FF
   :header-rows: 1
   :widths: 8 34 34 8 34 34

   * - Release 1.2, ps
     - Endpoint
     - Start point
     - Grade, ps
     - Endpoint
     - Start point
   * - 10.1
     - ``u_read_engine.stage_write_data[49]$_DFFE_PP_/SI``
     - ``u_read_engine.beat_data[156]$_DFF_P_/QN``
     - 10.4
     - ``u_read_engine.stage_write_data[103]$_DFFE_PP_/SI``
     - ``u_read_engine.beat_data[211]$_DFF_P_/QN``
   * - 10.2
     - ``u_walker.word_queue[102]$_DFFE_PP_/SI``
     - ``u_harvester.swap_errors[0]$_DFF_P_/QN``
     - 10.6
     - ``u_framer.skid_data[1][3]$_DFFE_PP_/SI``
     - ``u_framer.skid_data[0][3]$_DFFE_PP_/QN``
   * - 10.3
     - ``u_framer.skid_data[0][132]$_DFFE_PP_/SI``
     - ``u_framer.skid_data[3][142]$_DFFE_PP_/QN``
     - 10.6
     - ``u_framer.skid_data[0][33]$_DFFE_PP_/SI``
     - ``u_framer.skid_data[3][33]$_DFFE_PP_/QN``
   * - 10.5
     - ``u_framer.skid_data[0][258]$_DFFE_PP_/SI``
     - ``u_framer.skid_data[0][278]$_DFFE_PP_/QN``
     - 10.7
     - ``u_framer.skid_data[3][76]$_DFFE_PP_/SI``
     - ``u_framer.skid_data[1][365]$_DFFE_PP_/QN``
   * - 10.5
     - ``u_slot_tracker.g_slot[79].page[38]$_DFF_P_/SI``
     - ``u_slot_tracker.mark_quadrant_page[1][29]$_DFF_P_/QN``
     - 10.8
     - ``u_slot_tracker.free_select[60]$_DFF_P_/SI``
     - ``u_read_engine.hfi_araddr[8]$_DFFE_PP_/QN``
   * - 10.6
     - ``u_read_engine.beat_data[64]$_DFF_P_/SI``
     - ``u_read_engine.beat_data[65]$_DFF_P_/QN``
     - 10.9
     - ``u_slot_tracker.issue_quadrant_page[3][32]$_DFFE_PP_/SI``
     - ``u_slot_tracker.mark_quadrant_page[3][32]$_DFF_P_/QN``
   * - 10.9
     - ``u_read_engine.beat_data[62]$_DFF_P_/SI``
     - ``u_read_engine.beat_data[139]$_DFF_P_/QN``
     - 10.9
     - ``u_framer.skid_data[1][96]$_DFFE_PP_/SI``
     - ``u_framer.skid_data[0][98]$_DFFE_PP_/QN``
   * - 11.1
     - ``u_framer.skid_data[3][335]$_DFFE_PP_/SI``
     - ``u_framer.strm_data[365]$_DFFE_PP_/QN``
     - 11.0
     - ``u_framer.skid_data[1][99]$_DFFE_PP_/SI``
     - ``u_framer.skid_data[0][99]$_DFFE_PP_/QN``
   * - 11.1
     - ``u_framer.skid_data[2][332]$_DFFE_PP_/SI``
     - ``u_framer.strm_data[333]$_DFFE_PP_/QN``
     - 11.0
     - ``u_harvester.tag_slot[68]$_DFFE_PP_/SI``
     - ``u_harvester.hfi_awaddr[43]$_DFFE_PP_/QN``
   * - 11.2
     - ``u_walker.words_loaded[1]$_DFFE_PP_/SI``
     - ``u_walker.reads_issued[5]$_DFFE_PP_/QN``
     - 11.0
     - ``u_walker.word_queue[40]$_DFFE_PP_/SI``
     - ``u_walker.word[5]$_DFFE_PP_/QN``

The setup ends are the same loop and counter registers in both; the grade's synthesis rebuilt the
harvester's address path, whose worst now starts at ``pass_bitmap_base``. The hold ends are scan
paths between neighbouring flops in both, and the grade keeps the block's hold margin.

Cells, power and clocks
-----------------------

.. list-table:: Against release 1.2
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.2
     - Grade
   * - Setup slack at SS, sign-off
     - +21.2 ps at 851 ps
     - +26.9 ps at 800 ps
   * - Hold slack at SS / TT / FF, sign-off
     - +28.7 / +19.2 / +9.5 ps
     - +25.9 / +16.7 / +9.7 ps
   * - Cells (cell report)
     - 60,618
     - 60,585
   * - Cell area
     - 9,870.0 um2
     - 9,931.1 um2
   * - SLVT share
     - 8.8% of cells (5,356)
     - 8.8% of cells (5,305)
   * - Hold buffers
     - 2.58% of cell area
     - 2.37% of cell area
   * - Leakage at SS (of it, register files 2.449 mW)
     - 3.324 mW
     - 3.376 mW
   * - Power, workload, SS (sign-off)
     - 168.1 mW
     - 177.3 mW (149.9 mW in the macros)
   * - Static drop at SS, VDD / VSS (sign-off)
     - 2.02% / 2.07%
     - 2.17% / 2.01%

.. list-table:: Clocks at SS (FF in brackets), ps
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.2
     - Grade
   * - core_clk insertion, latest
     - 361.4 (232.8)
     - 362.7 (243.0)
   * - core_clk skew
     - 51.6 (23.6)
     - 46.9 (26.5)
   * - net_clk insertion, latest / skew
     - 330.9 / 45.0
     - 344.5 / 47.4
   * - cfg_clk insertion, latest / skew
     - 357.7 / 11.6
     - 355.7 / 12.5
   * - iommu_clk insertion, latest / skew
     - 351.4 / 3.3
     - 347.3 / 13.1
   * - core_sram_clk, mean and pins against the plan of -70
     - -69.9, -76.9 to -63.3
     - -69.1, -76.6 to -62.1
   * - net_sram_clk, mean and pins against the plan of -70
     - -69.3, -72.4 to -65.3
     - -73.6, -78.6 to -70.3
   * - ``hfi_`` port registers, mean
     - 303.5 (206.3)
     - 309.3 (211.8)
   * - ``dlog_`` port registers, mean
     - 327.9 (211.6)
     - 322.8 (209.4)
   * - ``strm_`` port registers, mean
     - 281.5 (194.3)
     - 287.5 (201.7)
   * - ``csr_`` port registers, mean
     - 327.7 (210.7)
     - 327.7 (211.7)

The other checks of ``make mps_1250-checks`` pass on the layout: the floorplan gate (62.0% at the
floorplan against at most 66%, 16 chains traced), the route gate, scan shift through all 16 chains,
the four-state check and equivalence of the final netlist with the grade's RTL.

.. image:: mps_1250_routed.png

Bench at 800 ps
---------------

Release 1.3's bench failed its errors test at 800 ps, because its fabric model drew the R-to-B gap of
each close pair at random, in nanoseconds of a fixed 0.851 ns period, and never drew three core
cycles (gaps from -7 to 7 cycles: 1 5 2 2 0 1 3 14 4 3 0 4 1 1 0). Release 1.4's model counts core
cycles of the run's own clock and meets every gap from a directed list, so the grade's bench,
gate-level, coverage and mutant runs pass on this layout, which is unchanged
(``runs/bench-directed-cases.rst``, release record Release 1.4).

Clock trunks
------------

Holding the trunks on their lone routes through signal routing was tried on this layout and kept
every interface within 10 ps, but left core_clk's skew over its 60 ps limit, so the layout keeps
release 1.3's tree (``runs/grade-1250-trunks.rst``).
