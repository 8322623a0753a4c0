ECO 1: idle status and drained event
====================================

ECO 1 adds STATUS.IDLE, EVENTS.DRAINED with its interrupt enable and ID version 0x02, as the
Interface chapter's section ECO 1 gives them, to the routed layout of release 1.1. The released
RTL, bench, constraints and flow scripts are untouched, and ``make`` still rebuilds release 1.1:
the routed DEF built in this work (``build/mps/eco/mps.def``) has the SHA-256 of release 1.1,
``bf6479b17e6d1abe``, and so has its extraction (``1f47d9a7abbcb420``).

``make eco1`` copies ``rtl/`` and ``tb/`` to ``build/mps_eco1/``, applies ``eco/rtl.patch`` and
``eco/tb.patch`` there, synthesizes the patched copy with the block's synthesis script, compares
the two synthesized netlists with ``scripts/eco_cones.py`` and runs ``flow/eco1.tcl`` on the
routed release database. The figures below are from that stage at commit ``e1edcc0`` and from
``signoff run signoff/mps_eco1.toml --only timing,layout,logic,decks`` and ``make eco1-checks``
on its layout (DEF SHA-256 ``ca11fe165bafb8b1``, extraction ``502c824a9fe08172``).

Cones
-----

The patched synthesis has 48,354 cells against the release's 48,434, and a structural comparison
of the two netlists found 7,709 registers whose cones differ. Synthesis had rebuilt shared logic
far from the change (the register write merge, the read-data multiplexer) without changing what
it computes. The script therefore compares by value: both netlists are simulated on the same
random words at every register, port and macro output, at five densities of ones, and a
register behind a clock gate is compared by its next state, so that its data input counts only
where the gate opens. That leaves the registers that the change names:

.. code-block:: text

   changed registers 5: u_csr.csr_irq, u_csr.csr_rdata[2], [5], [8], [9]
   new registers 8: u_csr.idle, u_csr.pages_in_block, u_csr.drained_event, u_csr.event_held[5],
     u_csr.event_taken[5], u_csr.event_acknowledge[5], u_csr.events[5], u_csr.irq_enable[5]
   estimate cells added 379, base cone gates 107, of them read only by changed registers 5,
     nets touched 733
   cone cells 371

Buffers of the patched netlist are left out of the copy. A change that the random words miss
would leave the ECO netlist unequal to the patched RTL, which the equivalence check below proves.

The stage
---------

The stage follows the order of the post-route stage. It removes the fill, starts an incremental
global route, creates the eight flops as scan flops and the 371 cone cells, connects each
changed register to its new cone and sweeps the 27 gates that no longer have a load, places
the new cells at the mean of what they connect to, hooks the clocks and the scan chains, and
legalizes with every old cell locked. It then repairs with the old cells under dont_touch, takes
the wires off the 424 routed nets that the change touched, ends the incremental route, routes
in detail and fills last.

Each new flop takes the nearest leaf of the tree that clocks its neighbours in the patched
netlist (``u_csr.irq_enable[5]`` its clock gate ``clockgate$_684``, 2.0 um away), and joins a
chain of its own domain between two adjacent flops, never after a synchronizer's first stage:

================ ========= ============================================= ==========================
New flop         Chain     Between                                       Clock leaf
================ ========= ============================================= ==========================
pages_in_block   0         mark_quadrant_page[0][19], issue_page[38]     core_clk_1_leaf_2
idle             0         g_slot[0].page[32], g_slot[19].page[31]       core_clk_1_leaf_2
drained_event    2         g_slot[7].page[35], g_slot[6].page[35]        core_clk_1_leaf_3
event_held[5]    2         descriptor_write_data[3], [5]                 core_clk_0_leaf_20
event_taken[5]   2         descriptor_write_data[10], pass_generation[1] core_clk_0_leaf_20
events[5]        10        window_words[8], guest_base[41]               cfg_clk_root_leaf_5
event_acknowl.   10        guest_base[45], bitmap_base[47]               cfg_clk_root_leaf_5
irq_enable[5]    10        bitmap_base[7], bitmap_base[3]                clockgate$_684
================ ========= ============================================= ==========================

Chains 0 and 2 grew from 992 to 994 and 995 flops, and chain 10 from 298 to 301. The scan shift
through all 16 chains passes on the ECO netlist, and the floorplan gate's chain check finds
16 chains of one domain each with all 13,850 scan flops stitched.

First run: the slot tree missed setup
-------------------------------------

On placement estimates the first run missed setup at SS by 223 ps, on the new tree over the 96
slots into ``u_csr.idle`` and ``u_csr.drained_event``. The cone came from synthesis at its
smallest sizes, with AND4x1 and AND5x1 driving 15 to 19 fF across the slot tracker and slews of
up to 306 ps. Setup repair left the two ends as they were and gave back
none of the miss, with or without its last steps, a margin, or its sizing and buffering moves
alone. Every new cone cell now takes the strongest super-low-threshold cell of its function
before repair, which gave +14.6 ps on the estimates and on the stage's own extraction.

============== ================================== ==================================
Scene          First run, routed, setup / hold    Final, routed, setup / hold
============== ================================== ==================================
func SS        -166.0 / +27.4 ps                  +14.6 / +27.4 ps
func FF        +261.6 / +10.1 ps                  +261.6 / +10.1 ps
shift SS       +6415.5 / +27.4 ps                 +6415.5 / +27.4 ps
shift FF       +6682.2 / +10.1 ps                 +6682.3 / +10.1 ps
============== ================================== ==================================

The sizes cost area: of the 371 cone cells, 129 are AND2x6 and 107 INVx6. A second round that
sizes the cells down where they have slack has not been run.

Second run: names
-----------------

Sign-off's parasitics check then found 19 nets with partial parasitics, among them ``scan_en``
and every net of the five new flops with a bus index in their names. The database holds
escaped brackets (``u_csr.irq_enable\[0\]$_DFFE_PP_``), and the flops had been created with bare
ones, which the DEF reads as a bus bit. They now take escaped names, and the check passes.

What changed
------------

From sign-off's frozen check, against the release 1.1 DEF as ``make`` rebuilds it:

==================== ======= ============================ =====================================
Figure               Value   Goal                         Note
==================== ======= ============================ =====================================
cells_added          379     at most 417                  the estimate of 379, plus 10%
cells_removed        27      at most 107                  the old cones' gates
cells_resized        0                                    old cells are under dont_touch
cells_moved          0       0                            legalized with every old cell locked
nets_rerouted        914     at most 1,100                733 touched by the edits, plus the
                                                          neighbours that the router moved
==================== ======= ============================ =====================================

The frozen check passes on ports, pins, pin order, outline, placement and the clock tree, with
the 27 swept gates and the eight new sinks listed as exceptions.

Worst endpoints
---------------

The ten worst setup endpoints at SS and hold endpoints at FF in functional mode, each with its
start point, from ``scripts/hold_paths.tcl`` (sign-off's derates, the stage's extraction) on
both layouts. Sign-off's own extraction reads setup at SS 6.6 ps better on both (+21.2 ps).

============================================ ================================= ======== ========
Setup endpoint, SS                           Start point                       Base     ECO 1
============================================ ================================= ======== ========
u_harvester.next_word[33]                    u_harvester.next_word[0]          +14.7    +14.7
u_harvester.staged_address[38]               u_harvester.next_word[0]          +19.5    +19.1
u_harvester.staged_address[39]               u_harvester.next_word[0]          +25.0    +24.5
u_harvester.words_left[2]                    u_harvester.offer_half                     +27.6
u_harvester.next_word[32]                    u_harvester.next_word[0]          +32.2    +32.3
u_harvester.words_left[3]                    u_harvester.offer_half                     +32.5
u_harvester.staged_address[43]               u_harvester.next_word[0]          +33.1    +32.6
u_slot_tracker.requeues[31]                  u_slot_tracker.requeues[0]        +35.1
u_harvester.words_left[13], [29], [30]       u_harvester.offer_half                     +35.1
u_harvester.staged_address[48]               u_harvester.next_word[0]          +36.1
u_harvester.next_word[30]                    u_harvester.next_word[0]          +36.1
u_harvester.words_left[31]                   u_harvester.words_left[0]         +37.5
u_harvester.hfi_wvalid                       hfi_awready                       +37.6
============================================ ================================= ======== ========

The paths from ``u_harvester.offer_half`` lost up to 8 ps where the router moved wires beside the
new nets. No ECO endpoint is among the ten at SS.

============================================ ================================= ======== ========
Hold endpoint, FF                            Start point                       Base     ECO 1
============================================ ================================= ======== ========
u_read_engine.stage_write_data[49]/SI        u_read_engine.beat_data[156]      +10.1    +10.1
u_walker.word_queue[102]/SI                  u_harvester.swap_errors[0]        +10.2    +10.2
u_framer.skid_data[0][132]/SI                u_framer.skid_data[3][142]        +10.3    +10.3
u_framer.skid_data[0][258]/SI                u_framer.skid_data[0][278]        +10.5    +10.5
u_slot_tracker.g_slot[79].page[38]/SI        u_slot_tracker.mark_qu...[1][29]  +10.5    +10.5
u_read_engine.beat_data[64]/SI               u_read_engine.beat_data[65]       +10.6    +10.6
u_read_engine.beat_data[62]/SI               u_read_engine.beat_data[139]      +10.9    +10.9
u_framer.skid_data[3][335]/SI                u_framer.strm_data[365]           +11.1    +11.1
u_framer.skid_data[2][332]/SI                u_framer.strm_data[333]           +11.1    +11.1
u_walker.clear_read_pointer[1]/SI            u_walker.clear_address[20]        +11.2
u_walker.words_loaded[1]/SI                  u_walker.reads_issued[5]                   +11.2
============================================ ================================= ======== ========

Sign-off and own checks
-----------------------

``signoff run signoff/mps_eco1.toml --only timing,layout,logic,decks``: 22 passed, antenna not
applicable. Setup at SS +21.2 ps and hold at SS, TT and FF +28.7, +19.2 and +9.5 ps in both
modes, as for release 1.1. Equivalence and the RTL comparison pass on the patched sources.
Static drop at SS is 2.02% on VDD and 2.07% on VSS (13.0 mV), and power in the workload run 168.1 mW.

========================== ======================= =======================
Own check                  Release 1.1             ECO 1
========================== ======================= =======================
core_clk insertion, skew   361.2 ps, 51.9 ps       361.4 ps, 51.6 ps
net_clk insertion, skew    330.8 ps, 44.8 ps       330.9 ps, 45.0 ps
core_sram_clk, SS          -69.8 ps                -69.9 ps
net_sram_clk, SS           -69.3 ps                -69.3 ps
SLVT share                 8.3% of cells           8.8% of cells
hold buffers               2.60% of cell area      2.58% of cell area
cells (cell report)        60,266                  60,618
========================== ======================= =======================

The route gate finds 62,555 routed nets with no open and no router violation. Equivalence of the
ECO netlist against the patched RTL is proved (``make eco1-equivalence``): the patched RTL
against its synthesis in 10 s, and that synthesis against the ECO netlist in 3 s, register by
register. That second step takes each library clock gate as the enable that it is
(the setting is given in ``tools/README.rst``). With the gates taken as cells it ended undecided, because the
ECO netlist keeps the release's data cones of gated registers, which the patched synthesis had
rebuilt where the gate is closed. Against the released RTL the same check is refused, with the
new flops named as unpaired (``make eco1-equivalence-unpatched``). That refusal check was seen to
fail once, as it must, when pointed at the patched RTL, against which the netlist is equal. The four-state
check finds every control output known after each reset.

The patched bench passes sign-off's bench, coverage (99.7% of lines, 99.4% of branches) and
mutants (30 of 30, and 20 of 20 in control logic). Its first mutant run left one survivor, a
read request on offer dropped from the outstanding reads, which the case
``offered_read_discarded`` now catches (design review E1-19). Each of its 25 ECO cases fails on
the released RTL (``make eco1-bench-unpatched``).

.. image:: eco1_region.png
   :alt: The ECO's 379 new cells in red over the routed layout, macros grey

The picture is written by ``make eco1-picture`` (``scripts/eco_picture.py``) from the ECO's DEF.
The new cells stand in two groups: the read-data and interrupt cones beside the register port
at the west edge, and the tree over the slots in the middle of the block.

Not checked
-----------

The order-free windows of the chapter's reset table (a drain in the last three cfg_clk cycles
before a core reset, a last beat in the two net_clk cycles before a stream reset) have no bench
case. The stage repeats procedures of the post-route stage (cell state, router violations),
since the released stage scripts stay as they are.
