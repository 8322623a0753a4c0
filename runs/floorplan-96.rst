Outline at 96 slots
===================

The slot count is 96. The synthesized netlist (48,434 cells, 13,842 registers) covers 12,858.8 um2
by the LEF outlines of its cells and the 19 register files (12,751.3 um2 by Liberty). The core is
sized from that area alone, at 62% utilization and 4:1.

Outline
-------

The height at 4:1 is the square root of 12,858.8 / 0.62 / 4, which is 72.0 um. It is rounded to
the 2.16 um grid of the macro rows (eight standard rows), 33 steps or 71.28 um. The width then
follows from the utilization, 12,858.8 / 0.62 / 71.28 = 290.97 um, and is rounded up to the site,
291.01 um. The core is 291.01 by 71.28 um (4.08:1) and its utilization at the floorplan is 62.0%.
The bands north and south of the macro row are 18.8 um each.

Regions
-------

The staging row keeps its plan at the east end: eight face-to-face pairs of 8.36 um macros around
an 8 um channel (24.72 um a pair), 1 um between the backs of adjacent slices and 2 um at the east
edge, 206.76 um in all. It starts at x 84.25 um.

The descriptor queue, segment buffer and record keep their pins toward the east, each with a 4 um
channel in front of the next macro, so the three take 3 x 8.36 + 2 x 4 = 33.08 um. The west band
and the match array share the remaining 51.17 um in the plan's ratio of 35 to 50 um.

================================= ====================== ==================== ==============
Region                            Plan at 64 slots (um)  Now (um)             Width (um)
================================= ====================== ==================== ==============
CSR, resets, clock muxes, iommu   0 to 35                0 to 21.1            21.1
queue, segment buffer, record     35 to 75               21.1 to 54.1         33.1
match array and issue pipeline    75 to 125              54.1 to 84.2         30.1
staging slices                    125 to 330             84.2 to 291.0        206.8
================================= ====================== ==================== ==============

The match array spills into the north and south bands over the core macros and the first staging
slices, as the placer needs. Its registers and those of the slot pages are found from x 40 to
about 230 um.

Two constraints came from routing and are kept in the floorplan:

- Every register file's pin edge is placed at one place between the M4 and M5 tracks: 80 nm past a
  multiple of 0.144 um for a mirrored macro, 24 nm past a multiple of 0.048 um for an upright one.
  Elsewhere the router broke end-of-line, corner and short rules between the pin wires and the
  macro's own M4 supply pins (see the routing record). Macros move by at most 72 nm for it.
- Block pins are on M4 and M5 only. With pins on M6 and M7 the global router's wire estimate gave
  279 port nets a capacitance of microfarads (see the routing record).

Checks
------

``make check-floorplan`` passes both stages:

.. code-block:: text

   PASS utilization            62.0% of 20743 um2 without taps, planned 62%
   PASS aspect_ratio           291.0 by 71.3 um
   PASS staging_pairs          8 pairs
   PASS macro_halo             0 cells within 2.0 um of a macro
   PASS utilization            69.2% of 20743 um2 without taps after scan and repair
   PASS scan_chains            16 chains, 13842 of 13842 scan flops stitched, 0 plain flops

The check needed no change of its rules: it reads the planned utilization and aspect ratio from
the flow's settings, and the staging pairs and pin slices from the layout.

Placement
---------

After scan insertion, port buffers and repair at the slow corner with ideal clocks, the placed
design holds 69% of the core. The register files' clock pins take the planned 70 ps early latency
as an ideal latency until the tree is built.

=========== ============ ===========
Clock       Setup WNS    Hold WNS
=========== ============ ===========
core_clk    +22.6 ps     +20.5 ps
cfg_clk     +446.8 ps    +40.7 ps
iommu_clk   +249.4 ps    +38.0 ps
net_clk     +122.8 ps    +35.9 ps
=========== ============ ===========

The closest core_clk end is the read engine's stream sequence; the mark path (``requeue_quadrant``)
follows, as at 64 slots.
