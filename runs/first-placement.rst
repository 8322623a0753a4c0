First placement of the full netlist
===================================

The full RTL at 64 slots (synthesis input stamp ``bda0ac85539d``) was taken through floorplan,
power grid, scan insertion and placement with ``make flow``, then held to the floorplan rules by
``make check-floorplan`` and to its constraints by ``signoff run --early`` on the placed DEF.

Outline
-------

The synthesized cells and macros cover 11,635 um2 (LEF outlines of the macros), about two
thirds of the plan's estimate of 17,300 um2. At 62% utilization and 4:1, the core would be
271.5 by 69.1 um. The row of macros does not fit in that width: the plan puts the staging pairs
from x 125 um, and eight pairs of 8.36 um macros around 8 um channels, with 1 um between the backs
of adjacent slices and 2 um at the east end, end at x 331.8 um.

The floorplan therefore keeps the 4:1 aspect ratio and widens the core to the macro row. The
other bands (west logic 0 to 35 um, core macros 35 to 75 um, match array 75 to 125 um) keep their
planned places. Utilization at the floorplan is 41.6%, against the specification's 62%, and the
floorplan check reports it:

.. code-block:: text

   FAIL utilization            41.6% of 27949 um2 without taps, planned 62%
   PASS aspect_ratio           331.8 by 84.2 um
   PASS macro_orientation      19 macros
   PASS staging_pairs          8 pairs
   PASS macro_halo             0 cells within 2.0 um of a macro
   PASS pin_sides              1420 pins, 0 misplaced
   PASS routing_layers         pins on M4 M5 M6 M7, supply on M1 M2 M3 M4 M5 M6 M7 M8 M9, above M7: none
   PASS scan_chains            16 chains, 12001 of 12001 scan flops stitched, 0 plain flops

================================ ======================== ========================
Figure                           Planned rule             This run
================================ ======================== ========================
core (um)                        271.5 by 69.1            331.8 by 84.2
logic bands north and south      about 17.8 um            25.2 um
utilization at the floorplan     62%                      41.6%
utilization after scan, repair   not planned              46.0%
macro row width needed           331.8 um                 331.8 um
================================ ======================== ========================

Either the utilization target or the outline has to move: a 62% block of this netlist cannot hold
the macro row at 4:1. The choice belongs to the specification and is left open here. Raising the
slot count to 96 adds about 1,200 um2 (see the sizing record) and still gives under 46%.

Timing at placement
-------------------

Slow corner (SS, 0.63 V, 100 C), 5% derates on cells and wires, 10% on the register files,
the specification's uncertainties, ideal clocks and wires estimated from placement. Every flop is
a scan flop (SDFH) and every inferred clock gate is in place.

=========== ========= ============ ========== =========== ==============
Clock       Period    Setup WNS    Setup TNS  Hold WNS    Share of period
=========== ========= ============ ========== =========== ==============
core_clk    851 ps    +29.8 ps     0          +20.4 ps    3.5%
cfg_clk     1702 ps   +455.6 ps    0          +31.4 ps    26.8%
iommu_clk   1250 ps   +344.1 ps    0          +57.2 ps    27.5%
net_clk     1000 ps   +108.0 ps    0          +47.1 ps    10.8%
crossings   850 ps    +507.6 ps    0          (none)      59.7%
=========== ========= ============ ========== =========== ==============

The closest core_clk paths are deep logic, not wire. From ``near_critical.tsv`` (ps):

============================================ ========================================= ====== ===== ====== ==== =====
End                                          Start                                     Slack  Logic Buffer Wire Gates
============================================ ========================================= ====== ===== ====== ==== =====
u_harvester.next_address[34]                 u_harvester.offer_half                    29.8   603   83     27   18
u_slot_tracker.issue_frame[39]               u_harvester.pass_guest_base[22]           54.5   616   0      48   20
u_harvester.words_left[31]                   u_harvester.words_left[0]                 54.6   635   0      23   21
u_slot_tracker.mark_hits[31]                 u_slot_tracker.mark_hits[0]               57.6   640   0      21   27
u_slot_tracker.requeues[31]                  u_slot_tracker.requeues[0]                58.5   642   0      22   26
u_read_engine.read_errors[31]                u_read_engine.read_errors[0]              67.2   628   0      24   24
u_walker.load_index[33]                      u_walker.load_index[0]                    71.1   624   0      38   23
u_harvester.swap_errors[31]                  u_harvester.old_word_tag[0]               71.9   587   35     42   19
u_slot_tracker.requeue_quadrant[3]           u_slot_tracker.mark_quadrant_page[3][5]   82.7   455   119    54   11
u_slot_tracker.descriptor_written[5]         u_slot_tracker.issue_stage_access         87.9   408   119    80   10
============================================ ========================================= ====== ===== ====== ==== =====

The 32-bit event counters and the harvester's address and word counts carry the longest chains
(20 to 27 gates). The mark path (``requeue_quadrant``) and the record read (``issue_stage_access``)
spend about a quarter of their time in buffers and wire across the match array. The margin of
30 ps on core_clk has still to pay for the clock tree's skew and the routed wires.

Sign-off, early
---------------

``signoff run signoff/mps.toml --early`` on the placed DEF passed lock, placement (taps), sdc,
constrained and exceptions in both modes (54,800 timed endpoints, 8 exceptions covering 358
endpoints, longest bound 0.85 ns).

Not checked
-----------

No clock tree, routing, parasitic extraction, fast corner, drop analysis or shift-mode timing
report was run; the hold figures above are with ideal clocks. The register files' figures rest
on their typical view and are estimates.
