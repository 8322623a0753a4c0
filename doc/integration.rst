Integration notes
=================

The block ``mps`` sits between the host fabric interface unit and the NIC's
RDMA transport. Its north edge faces the fabric interface unit and the IOMMU's
dirty log, its south edge faces the transport, and its west edge takes the
register port, clocks, resets and scan. The DPU carries two copies, one for
each network port. This chapter gives the views that the chip receives, what
the chip must provide and what the block assumes. The ports and registers are
given in the Interface chapter.

Hand-off views
--------------

``make handoff`` gathers the views of the final layout in ``build/mps/handoff/``.
Every file is listed in ``MANIFEST`` with its SHA-256, its size and the step
that made it, after the commit of the checkout and whether its tree was clean.

======================= ==================================================================================
File                    Content
======================= ==================================================================================
``mps.gds``             the layout, with the cell layouts of the kit merged
``mps.lef``             the abstract: outline, signal pins on M4 and M5, supply pins on M8 and M9, and
                        obstructions over M1 to M9
``mps_slow.lib``        timing model of the ports at SS (0.63 V, 100 C), functional mode
``mps_typical.lib``     the same at TT
``mps_fast.lib``        the same at FF
``mps.v``               netlist without fill and tap cells, with the scan chains stitched
``mps_physical.v``      physical netlist with fill, taps and the supply connections
``mps.spef``            parasitics of the final layout, one file for every corner
``mps_func.sdc``        constraints of the functional mode, written flat from the final database
``mps_shift.sdc``       constraints of the shift mode, written the same way
``mps_scan_chains.txt`` one line a chain: clock, scan_in and scan_out ports, flop count, whether the chain
                        inverts, and its first and last flop
``mps_scan_order.txt``  every scan flop with its chain and position, traced from scan_in to scan_out
``mps_clocks_slow.rpt`` the clock report of the final layout at SS: insertion, skew and the scheduled groups
``mps_clocks_fast.rpt`` the same at FF
======================= ==================================================================================

The kit gives one set of RC rules, so one SPEF serves SS, TT and FF. To time
the block inside the chip's netlist, ``mps.v`` is read with ``mps.spef``, the
kit's libraries of the corner and ``mps_func.sdc`` or ``mps_shift.sdc``. To
time it as a cell, the Liberty view of the corner is used. The views carry no
clock latency attribute. The insertion of the block's trees lies inside each
port's setup, hold and clock-to-output arcs, which are measured from the clock
pins. The netlist ``mps_physical.v`` holds every cell of
the GDS, fill and taps included, with its supply connections. ``make handoff-check`` reads the abstract and the
three views under a generated top, and both constraints files on the final
netlist, and fails on any warning.

Each Liberty view is written in a session of its own, with only that corner's
libraries loaded, so the fast view carries the fast clock-to-output. The
inputs' setup and hold arcs keep the block's own derating (5% on cells and
wires, 10% on the register files). The clock-to-output arcs are written without
it, so the chip should derate the block's delay arcs itself, for example with
``set_timing_derate -late 1.05 -cell_delay`` and ``-early 0.95`` on the
``mps`` cell. The views leave out the ports' driving cell, so the chip times
its own drivers and loads. Each output pin's capacitance is the block's own
wire on that port, up to 30 fF on hfi_araddr and 26 fF on the stream, and the
load axis of its arcs counts from there. Their arcs count from the clock pin and include the block's tree,
while the port budgets below count from the mean arrival at the port registers
(about 310 to 330 ps at SS and 190 to 210 ps at FF). Exceptions given with
``-through`` or ``-to`` are not modelled, which can only make a view tighter.
Shift mode has no view, and ``mps_shift.sdc`` stands for it.

The views leave out or estimate the following. The register files have a
typical Liberty view only, so every arc through them is an estimate at SS and
FF. The inputs read 1 to 28 ps better in the views than at sign-off, because
sign-off drives each port with a BUFx4. The outputs, read at the pin's own
capacitance plus 5 fF and without derating, agree with sign-off within 6 ps.
``csr_araddr[1:0]`` and ``csr_awaddr[1:0]`` have
no arcs, because nothing reads them. The GDS holds the register files as named
references without layout. The comparison is recorded in the run record of the
hand-off views.

Outline and pins
----------------

The die is 293.166 by 73.44 um (21,530.1 um2), and the core inside it 291.006
by 71.28 um, with a margin of 1.08 um on every side. Signal pins are on M5 on
the north and south edges and on M4 on the west edge. The block's supply pins
are its M8 and M9 straps. Signals inside the block use M1 to M7, and the chip
routes nothing across the block.

The pin positions below are those of the routed layout of commit ``12c74c3``,
in um from the die's south-west corner. The abstract gives every pin exactly.

====== ================================================ =================
Edge   Ports                                            x (um)
====== ================================================ =================
north  dlog\_                                           18.2 to 22.1
north  hfi\_ AW, W and B channels                       22.2 to 37.0
north  hfi\_ AR channel and R control                   85.4 to 247.9
north  hfi_rdata, 64 bits for each staging slice        104.0 to 274.5
south  strm_data, 64 bits for each staging slice        85.4 to 280.4
south  strm_valid, strm_ready, strm_last, strm_error    187.7 to 197.7
west   csr\_, clocks, resets, scan                      along the edge
====== ================================================ =================

The north edge has 752 signal pins, the south edge 516 and the west edge 150.
The bits of each 64-bit slice of hfi_rdata and strm_data lie together, from
slice 0 in the west to slice 7 in the east, so the 512-bit buses should be
routed straight to their pins.

Clocks
------

========== ========= ======================================================================
Clock      Period    Source
========== ========= ======================================================================
core_clk   851 ps    chip PLL
cfg_clk    1702 ps   the same PLL output divided by 2 at the chip's clock generator
iommu_clk  1250 ps   the IOMMU, asynchronous to the others
net_clk    1000 ps   the NIC transport, asynchronous to the others
scan_clk   10 ns     the tester, used only in shift mode
========== ========= ======================================================================

The register port runs on cfg_clk, the divided clock. The block's constraints
give cfg_clk as a clock of its own on the cfg_clk pin, with a period of
1702 ps and its rising edge at 0, as core_clk's is. The two are timed as
related clocks with no exception between them, and every path between them
has one core_clk period. The phase at the boundary is therefore that every
rising edge of cfg_clk meets a rising edge of core_clk at the block's pins.
The chip must bring both from one PLL output, divide cfg_clk at its clock
generator with its edges aligned, and deliver the two with matched latency.
The chip's constraints should give cfg_clk as core_clk's source divided by 2.
Any offset between them at the pins adds to the skew of every path between
the register port and the core. Inside the block the cfg_clk tree is padded to
the mean arrival of core_clk's registers.

The chip's trees can be balanced against the insertion of each clock pin at SS
and FF, given below from the clock report. Every port is registered, so the
two scheduled groups, which clock the register files 70 ps early, act inside
the block only.

.. include:: skew_schedule.rst

Port timing
-----------

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's port registers. The minimum external delay is
0 ps for hold. Every port is assumed driven by a BUFx4_ASAP7_75t_R and loaded
with 5 fF. A weaker driver or a larger load must be timed again with the
block's views.

=============== ====================== ========================== ========================== =======================
Edge            Ports                  Clock                      Input delay (max)          Output delay (max)
=============== ====================== ========================== ========================== =======================
north           hfi\_                  core_clk                   340 ps                     340 ps
north           dlog\_                 iommu_clk                  500 ps                     500 ps
south           strm\_                 net_clk                    450 ps                     450 ps
west            csr\_                  cfg_clk                    935 ps                     935 ps
west            scan_in, scan_out      the chain's clock          30% of its period          30% of its period
west            resets                 asynchronous               none                       none
west            scan_mode, scan_en     static in each mode        none                       none
=============== ====================== ========================== ========================== =======================

In shift mode every port is timed against scan_clk with 3 ns, 30% of its
period. The reset inputs are synchronized inside the block, and only their
minimum length applies.

Host fabric
-----------

The block is an AXI5 manager. The fields that never change are not ports and
must be tied at the fabric interface unit as follows:

=============== ===================== =========================================================================
Field           Value                 Note
=============== ===================== =========================================================================
ARID            0                     every page read; responses return in order on ID 0
ARLEN           63                    64 beats
ARSIZE          6                     64 bytes a beat, one 4 KiB page a burst, page aligned
ARBURST         INCR (2'b01)
ARLOCK          0                     normal access
ARCACHE         4'b0011               normal, non-cacheable, bufferable
ARPROT          3'b010                unprivileged, non-secure, data
ARQOS           0
AWLEN           0                     one beat
AWSIZE          3                     8 bytes, one bitmap word
AWBURST         INCR (2'b01)
AWLOCK          0                     normal access
AWCACHE         4'b0010               normal, non-cacheable, non-bufferable
AWPROT          3'b010                unprivileged, non-secure, data
AWQOS           0
AWATOP          6'b110000             AtomicSwap
WDATA           all zero              the swap writes zero
WLAST           1
=============== ===================== =========================================================================

AWID is a port, 16 plus a swap tag, so swap responses use IDs 16 to 31 and
page reads ID 0. IDs 1 to 15 are not issued. An AXI5 signal that is not
listed here or in the Interface chapter is not used by the block.

The block takes a swap's ID before it offers the swap and may hold it inside
while an earlier swap waits on AW or W. The fabric must therefore send an R or
B with an ID from 16 to 31 only for a swap that it has accepted, as the
Interface chapter states under AtomicSwaps.

The swaps are non-bufferable so that each takes effect, and returns its old
word, at the memory that also takes the IOMMU's bitmap writes. Guest pages
and bitmap words can be held dirty in processor caches. The fabric interface
unit must therefore make the block's reads and swaps coherent with those
caches.

The register port is AXI4-Lite. Its AWPROT and ARPROT are not used and are
not ports.

Resets
------

Each reset input must stay low for at least 32 ns, and the clocks must run
while it is low, because each reset is seen through synchronizers of the
clocks. The resets may be asserted alone or together in any order, and all
four are asserted together at power-up. The Interface chapter gives under
Resets what each does at the ports.

============ ========== ==============================================================================
Reset        Minimum    What it does alone
============ ========== ==============================================================================
core_rst_n   32 ns      Clears the pass, slots, queues and counters, but not the stream sequence, and
                        drops the AXI requests. A page already begun on the stream ends with
                        strm_last and strm_error. CORE_RESET_SEEN is set. The registers keep their
                        values.
cfg_rst_n    32 ns      Clears the registers, events and interrupt enables, and csr_irq falls. A
                        running pass goes on with its copy of the window.
iommu_rst_n  32 ns      Empties the dirty-log FIFO and sets LOG_LOST. dlog_ready is low until the
                        FIFO has reopened.
net_rst_n    32 ns      Empties staging, drops strm_valid, clears the stream sequence, sets
                        STREAM_LOST and stops the pass as a STOP does. The first beat after it is a
                        header.
============ ========== ==============================================================================

Two resets must reach beyond the block:

- core_rst_n must also reset the fabric interface unit's port toward the
  block. AXI cannot cancel a transaction, and that reset discards the
  responses still outstanding, so that none of them lands after the block's
  reset under a reused ID or in a new page buffer.
- net_rst_n must also reset the transport's receive side. The block drops a
  page in the middle of its beats, and the receiver must discard the partial
  page. The block's stream sequence starts again from 0, so the receiver must
  also forget the sequences of the copies that it holds, or it would keep an
  older copy against a newer one with a smaller sequence. A core reset leaves
  the sequence rising, and the receiver keeps its copies across it.

Guest writes
------------

Every write that the IOMMU logs on the dirty log must also set the page's bit
in the dirty bitmap, and must set it no earlier than the write is visible to
the block's reads. A bit set earlier can be harvested by a pass whose read
still returns the old data, and the final pass then finds the bit clear. The
same holds for the mark itself: it must not reach dlog_page before the write
is visible. A page is requeued by dirty-log marks at most once for
each claim, and a mark on a page that is not in flight is only counted. The
bitmap bit is what makes the next pass send such a page.

Software
--------

Software must act on these events before the next pass, and then clear the
event by writing 1 to it:

================ ================================================== =================================================
Event            Cause                                              Action
================ ================================================== =================================================
CORE_RESET_SEEN  a core reset discarded AtomicSwap words that had   mark the whole window dirty again
                 already cleared their bitmap bits
STREAM_LOST      a stream reset discarded pages in staging and in   mark the whole window dirty again
                 flight, which are not sent again
FABRIC_ERROR     a page went out with strm_error and was discarded  mark the whole window dirty again
                 by the receiver, or a swap failed
LOG_LOST         an IOMMU reset emptied the dirty-log FIFO          mark dirty again the pages written through the
                                                                    IOMMU during its reset, or the whole window
                                                                    where they are not known
================ ================================================== =================================================

A register reset clears these events, so after cfg_rst_n software marks the
whole window dirty again before the next pass. CORE_RESET_SEEN reads 1 after
power-up, because the core reset was active then, and software clears it
during initialization.

Scan
----

The block has full scan with 16 chains on scan_in[15:0] and scan_out[15:0].
Each chain lies inside one clock domain and needs no lockup latch. The chains
of the routed layout of commit ``12c74c3`` are these:

=========== =========== ====================
Chains      Clock       Flops per chain
=========== =========== ====================
0 to 9      core_clk    992 (993 in chain 9)
10          cfg_clk     298
11          iommu_clk   345
12 to 15    net_clk     819 or 820
=========== =========== ====================

=========== =========== ========== ====================================================
Mode        scan_mode   scan_en    Clocking
=========== =========== ========== ====================================================
functional  0           0          the four functional clocks
shift       1           1          scan_clk through all four clock multiplexers
=========== =========== ========== ====================================================

The shift clock has a period of 10 ns, so a load of the longest chain takes
993 cycles, 9.93 us. scan_mode and scan_en are held constant within each mode
and are timed by case analysis. scan_mode selects the clock of every flop, so
it must change only while the clocks to the block are stopped. Only the two
modes above are timed, and a capture cycle with scan_en at 0 under scan_clk is
not among them. A chain of odd length returns the complement of what was
shifted in, and the hand-off's chain table gives each chain's polarity.

Power
-----

On the sustained workload sign-off computes 168 mW for the block at SS, of
which 144 mW is in the 19 register files. These figures come from the power
check of the whole sign-off run of commit ``a7d5f81``, recorded in the run
record Release 1.0. The register files have only a typical Liberty view, whose power is about 6 mW for each macro on the workload. Sign-off adds
1.5 mW to each macro's own Liberty power, the assumed draw of a register file
at full rate (28.5 mW for the 19), and the 144 mW contain that addition. The
figures are estimates, since those views are typical only.

Static drop is analysed at SS (0.63 V, 100 C) with that power, fed from one
row of bumps across the middle of the block. Each rail's bumps are 43.2 um
apart and the two rails' bumps are interleaved. A bump's 16 um pad lands on
every M9 strap of its rail beneath it, and each such strap takes a source at
y = 30.72, 36.72 and 42.72 um:

====== ========================== ================== ==========================
Rail   Straps of the first bump   Bumps              Straps of the last bump
====== ========================== ================== ==========================
VDD    26.38, 31.78, 37.18 um     7, 43.2 um apart   285.58, 290.98 um
VSS    2.08, 7.48, 12.88 um       7, 43.2 um apart   261.28, 266.68, 272.08 um
====== ========================== ================== ==========================

Drops at the levels of a hierarchy add, so the limit of 3% per rail is shared
between the chip and the block. The chip's grid and package, down to the bumps
of this row, must keep their own drop at SS within the chip's share below for
the level that the chip takes. The block's drops were measured from those
sources in the whole sign-off run of commit ``9bd49b8``, and those of the two
ECO 3 levels in their own sign-off runs of release 1.6. The shares in
millivolts are of the 0.63 V supply, rounded down.

=================== ================== ================== ==================
Level               Block, VDD / VSS   Chip, VDD          Chip, VSS
=================== ================== ================== ==================
``mps``             2.02% / 2.07%      0.98% (6.1 mV)     0.93% (5.8 mV)
``mps_eco1``        2.02% / 2.07%      0.98% (6.1 mV)     0.93% (5.8 mV)
``mps_1250``        2.17% / 2.01%      0.83% (5.2 mV)     0.99% (6.2 mV)
``mps_r2``          2.14% / 1.94%      0.86% (5.4 mV)     1.06% (6.6 mV)
``mps_r2_eco2``     2.14% / 1.94%      0.86% (5.4 mV)     1.06% (6.6 mV)
``mps_r2_eco3``     2.14% / 1.94%      0.86% (5.4 mV)     1.06% (6.6 mV)
``mps_1250_eco3``   2.17% / 2.01%      0.83% (5.2 mV)     0.99% (6.2 mV)
=================== ================== ================== ==================

A bump row that differs from the one above needs the block's drop analysed
again.

Changes after release
---------------------

A later change to the released block is made as an ECO on the released
database, so that ``make`` still rebuilds the release exactly. The RTL, the
constraints and the flow's stages up to ``eco`` stay as released. The change is
a script of its own that reads the database of the ECO stage, applies its edits
(sizing, buffering, spare cells or rewiring, for a functional change the
synthesized fan-in cones of the changed registers), and repairs, legalizes,
routes the changed nets and extracts as the ECO stage does. Any RTL or bench
change stands as a patch in the ECO's own folder (``eco/``, ``eco2/``,
``eco3/``), which ``make`` applies to a copy of the sources, so that the bench, the equivalence check and synthesis read the
changed design while the released files stay untouched.

Each ECO has a sign-off configuration of its own in ``signoff/``. It includes
the same limits, names the ECO's database as its layout, and holds a
``[frozen]`` table whose start is the released database and which keeps the
outline, the pins and every cell that the change does not name, with a reason
for each exception. Its own targets are the figures that the change must move.
The ECO is accepted when that configuration gives SIGNOFF PASS and the project's
own checks (route gate, clock and cell reports, scan shift, four-state check and
equivalence against the patched RTL) pass on its database.

ECO 1
-----

ECO 1 adds STATUS.IDLE and the event DRAINED (Interface chapter, section
ECO 1). Its layout is the release 1.1 layout with 379 cells added and 27
removed; no cell, pin or tree buffer moved, so the outline, the pins and the
clock structure are those of release 1.1. ``make eco1-handoff`` writes its
views to ``build/mps_eco1/handoff/`` with the same files as the release's.
Three scan chains are longer: chain 0 has 994 flops, chain 2 995 and chain 10
301, and the chain table there gives them.

Software that waits for a pass to drain clears DRAINED, writes START, and
after DRAINED is set reads STATUS until IDLE is 1 before it reads PAGES_SENT.
After a register reset it reads IDLE instead of waiting for DRAINED.

Speed grade 1250
----------------

Level ``mps_1250`` is the block implemented again for the DPU's faster bin: core_clk at 800 ps
(1.25 GHz) and cfg_clk at 1600 ps, divided by 2 with its rising edges aligned as before. iommu_clk,
net_clk and scan_clk, the port budgets of Port timing, the outline, the pins and the register files
are those of release 1.2, and so is the function, so the chip can take either grade in the same slot.
``make mps_1250-handoff`` writes the grade's views to ``build/mps_1250/handoff/``, with the same
files as the block's, and ``make mps_1250-handoff-check`` reads them back. The chip takes the grade
with ECO 3, as level ``mps_1250_eco3`` (section ECO 3).

The chip's trees, balanced to release 1.2, serve the grade too. The mean clock arrival at each
interface's port registers lies within 10 ps of release 1.2's at SS and at FF, as the clock report
of each layout measures it:

.. list-table:: Mean clock arrival at the port registers, ps
   :header-rows: 1
   :widths: 12 12 10 14 14 14 14

   * - Interface
     - Clock
     - Registers
     - Release 1.2, SS
     - Grade, SS
     - Release 1.2, FF
     - Grade, FF
   * - ``hfi_``
     - core_clk
     - 709
     - 303.5
     - 309.3
     - 206.3
     - 211.8
   * - ``dlog_``
     - iommu_clk
     - 329
     - 327.9
     - 322.8
     - 211.6
     - 209.4
   * - ``strm_``
     - net_clk
     - 525
     - 281.5
     - 287.5
     - 194.3
     - 201.7
   * - ``csr_``
     - cfg_clk
     - 99
     - 327.7
     - 327.7
     - 210.7
     - 211.7

The grade's insertion and skew at the clock pins and its scheduled groups are given in the grade's
run record. Its sign-off gives SIGNOFF PASS with no item pending.

Layout revision 2
-----------------

Level ``mps_r2`` is release 1.2's function (the released RTL with ECO 1's patch, ID version 0x02)
placed and routed again at the block's limits, with 48 clusters of spare cells for a later fix in
metal only. The outline, the pins, their order and the macro row are release 1.2's, so the chip
takes the revision in the same slot. ``make mps_r2-handoff`` writes its views to
``build/mps_r2/handoff/`` with the same files as the block's, and ``make mps_r2-handoff-check``
reads them back.

The spares stand in rows at mid-depth of the north and south bands, in each staging channel and in
the west region, beside the descriptor queue and in the match array, so that every row point lies
within 20 um of a cluster (Specification, section Spare cells). Each cluster holds NAND2, NOR2, XOR2,
AOI22, OAI22, inverters, a buffer, two scan flops and its own tie cells, all of the regular
threshold, 87 um2 in all. Spare inputs are tied low and their outputs are open. The spare flops are
sinks of the clock trees (core_clk for 39 clusters, net_clk for 8, iommu_clk for one) and sit on
the scan chains of their domains, which lengthens the chains:

======== =========== ================
Chains   Clock       Flops per chain
======== =========== ================
0 to 9   core_clk    1,000 or 1,001
10       cfg_clk     301
11       iommu_clk   347
12 to 15 net_clk     823 or 824
======== =========== ================

A fix on the revision takes spares near the registers that it changes and connects them in the
metal layers; the spare flops' clocks need no change. The revision's port registers keep release
1.2's mean clock arrivals within 10 ps:

.. list-table:: Mean clock arrival at the port registers, ps
   :header-rows: 1
   :widths: 12 12 10 14 14 14 14

   * - Interface
     - Clock
     - Registers
     - Release 1.2, SS
     - Revision 2, SS
     - Release 1.2, FF
     - Revision 2, FF
   * - ``hfi_``
     - core_clk
     - 709
     - 303.5
     - 309.3
     - 206.3
     - 211.4
   * - ``dlog_``
     - iommu_clk
     - 329
     - 327.9
     - 330.0
     - 211.6
     - 211.9
   * - ``strm_``
     - net_clk
     - 525
     - 281.5
     - 283.7
     - 194.3
     - 195.9
   * - ``csr_``
     - cfg_clk
     - 99
     - 327.7
     - 326.5
     - 210.7
     - 210.1

ECO 2
-----

Level ``mps_r2_eco2`` is ECO 2 on the revision's routed database, made in metal only: four spares
are reconnected and eleven nets rerouted, and no cell, fill or tree buffer is added, removed, moved
or resized. A CONTROL write with STOP set loads PAUSE with 0, and ID[15:8] reads 0x03 (Interface
chapter, section ECO 2). Software that stops a paused pass by a read-modify-write of CONTROL no longer
needs a second write to clear PAUSE. The ports, pins, clock arrivals and scan chains are the
revision's. ``make eco2-handoff`` and ``make eco2-handoff-check`` write and read back its views in
``build/mps_r2_eco2/handoff/``.

ECO 3
-----

Level ``mps_r2_eco3`` is ECO 3 on ECO 2's routed database, made in metal only with spare cells.
Level ``mps_1250_eco3`` is ECO 3 on the speed grade's routed database, made with new cells, because
the grade has no spares. Both carry the same change to a core reset on the stream side (Interface
chapter, sections Stream, Resets and ECO 3). The delivered top is ``mps_r2_eco3``, and the grade
offered to the chip is ``mps_1250_eco3``. The other levels keep their databases and lack the
change. On them a core reset clears the stream sequence, so a page sent again after it carries a
smaller sequence than its earlier copy. A page's last beat that is kept on offer across a core reset
and taken after it frees a page buffer of the emptied staging: the block then stops until another
core or stream reset, or, where a later page is already staged, sends a page with another page's data.

Software and the chip see the following differences. The sequence goes on rising across a core
reset, and only net_rst_n, which also resets the transport's receive side, starts it again at 0. The
receiver may hold strm_ready low across a core reset, and the block goes on with its next pass
whether the kept beat is taken during the reset or after it. Nothing changes at the registers.
ID[15:8] reads 0x03 on ``mps_r2_eco3``, as ECO 2 gives it, and 0x02 on ``mps_1250_eco3``, as the
grade gives it, since the grade lacks ECO 2. The outline, ports, pins and scan chains are those of
each level's base. On ``mps_r2_eco3`` eleven spares are reconnected and 26 nets rerouted, and no
cell is added, removed, moved or resized. On ``mps_1250_eco3`` sixteen cells are added and 28 nets
rerouted, and no cell moves. ``make eco3-handoff`` and ``make eco3-handoff-check`` write and read
back the views of ``mps_r2_eco3`` in ``build/mps_r2_eco3/handoff/``, and ``make grade3-handoff``
and ``make grade3-handoff-check`` those of ``mps_1250_eco3`` in ``build/mps_1250_eco3/handoff/``.

Known limitations
-----------------

None of the following fails a check:

- Hold at FF has its thinnest margin on the scan paths between neighbouring
  flops of a chain (Hold at the fast corner by class). In the whole sign-off
  run of commit ``9bd49b8`` it is 8.7 ps on the revision and ECO 2, 9.5 ps on
  the block and ECO 1 and 9.7 ps on the grade. In release 1.6's runs it is
  8.1 ps on ``mps_r2_eco3``, on the shift-mode path from hfi_rdata[7] to its
  beat register, and 9.7 ps on ``mps_1250_eco3``.
- The register files have a typical Liberty view only, so every figure that
  rests on their timing or power, the drop included, is an estimate.
- In the speed grade, which of the two clock trunks the router detours over the first staging
  slices lies outside the flow's control, so a change to the grade ahead of routing can move its
  port registers' arrival by up to 14 ps. The released layout is reproducible.
