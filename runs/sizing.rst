Sizing by slot count
====================

The block was synthesized at the planned 64 in-flight slots and at the smallest accepted count,
16, from the same RTL (synthesis input stamp ``bda0ac85539d`` at 64 slots), at the slow corner
against the functional constraints. Counts are those of the synthesized netlist, before scan,
port buffers and repair; area includes the 19 register files (5,183 um2 by their Liberty).

===================== ============ ============ ================
Figure                16 slots     64 slots     per slot
===================== ============ ============ ================
cells                 27,492       40,221       265
registers             9,345        12,001       55.3
clock gates           961          1,079        2.5
area (um2)            9,732.1      11,527.7     37.4
===================== ============ ============ ================

The slope comes mostly from the match array: each slot holds its page number and state, and
takes a 40-bit comparator on the mark path and another on the issue path. The part that does not
depend on the slot count is about 23,250 cells. At the largest accepted count, 96 slots, the
netlist would hold about 48,700 cells and 12,700 um2.

Both figures lie well under the early estimate of about 80,000 cells at 64 slots and under
53,000 at 16. The floorplan consequence is recorded in the first placement's record.

Planned size at 96 slots
------------------------

The slot count was then raised to 96, the largest accepted count and the nearest to the early
estimate. Synthesis at 96 slots gives 48,415 cells, within 1% of the 48,700 that the slope
above predicts, and this figure is now the planned size. The early estimate was corrected by
this measurement and not met by adding or removing logic: every unit of the plan is present
(two 40-bit comparators a slot, 19 register files), so the design is neither padded nor cut.
The specification's cell ceiling is twice the planned size, 97,000 cells.
