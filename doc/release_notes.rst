Release notes
=============

Release 1.6
-----------

Release 1.6 repairs two faults of a single core reset as ECO 3 and offers two levels to the chip:
ECO 3 on ECO 2's routed database, made with spare cells in metal only (``mps_r2_eco3``, the delivered
top), and ECO 3 on the speed grade's routed database, made with new cells (``mps_1250_eco3``). Its
sources are those of commit ``9bd833a`` (tag ``v1.6``), and the run record Release 1.6 gives the
runs. The released RTL, bench, constraints, macro models and the patches of ECO 1 and ECO 2 are
unchanged, and the five earlier levels' routed layouts rebuilt in this work with the same DEF
(``bf6479b17e6d1abe``, ``ca11fe165bafb8b1``, ``97e8aab412283fc6``, ``6580f9e451b2e5fd`` and
``4d9ccac55c176097``).

Sign-off
~~~~~~~~

Release 1.6 is not signed off in the requirements' sense, one run of ``make signoff`` in which every
level gives SIGNOFF PASS and the project's checks pass. ``make -j3 signoff SIGNOFF_BARS=--release``
in a clean checkout of ``4205476`` rebuilt all seven levels with their released DEF and gave SIGNOFF
PASS with the release bars at each: ``mps`` 29 passed, and ``mps_eco1``, ``mps_1250``, ``mps_r2``,
``mps_r2_eco2``, ``mps_r2_eco3`` and ``mps_1250_eco3`` 30 passed each. One project check failed,
the grade's ECO 3 refusal against the grade (``grade3-equivalence-unpatched``), on a race in the make
rules, which ran it beside the equivalence check in one folder. Commit ``d244115`` runs the ECO
levels' checks one after another, and ``make grade3-checks`` then passed in a clean checkout of it
on the run's build. The whole run was not made again. Commit ``4205476`` also gives the grade's routed
database a rule outside the grade's folder, without which ``make signoff`` stopped at once in a
clean checkout. Both commits change only make rules, after the tag.

Faults in the earlier levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mps``, ``mps_eco1``, ``mps_1250``, ``mps_r2`` and ``mps_r2_eco2`` keep their databases and carry
both faults:

- A page's last beat kept on offer across a core reset and taken after it frees a page buffer of the
  emptied staging. The block then issues no read until another core or stream reset, and STATUS does
  not show IDLE, or, where a later page is already staged, sends that page with another page's beats.
- A core reset clears the stream sequence, so a page sent again after it carries a smaller sequence
  than its earlier copy, and a receiver that orders copies by sequence keeps the older data.

Changes
~~~~~~~

- ECO 3 (``eco3/``): the framer clears its release flag at the start of a core reset, so the kept
  beat frees no buffer and is not counted in PAGES_SENT, and the stream sequence is cleared by the
  stream reset only (Interface chapter, sections Stream, Resets and ECO 3). net_rst_n must make the
  receiver forget its copies' sequences (integration notes, Resets).
- The change is planned on each base level's layout netlist and applied by one ECO stage
  (``flow/eco_spares.tcl``, ECO 2's stage generalized): 11 spares and 26 touched nets on the
  revision, 16 new cells and 28 nets on the grade (``runs/eco3.rst``). ECO 2's stage rebuilt with it
  gives ECO 2's released DEF.
- The bench gains ``core_reset_last_beat`` and ``core_reset_sequence``, and its model counts
  sequences from the last stream reset. ``make eco3-bench-unpatched`` sees both and five reset cases
  fail on ECO 2's RTL. The page model restarts the sequence at a net reset, and its variant that keeps
  the receiver's sequences fails.
- CI runs the early sign-off on every level that it builds, the four ECO levels on their ECO layouts,
  and ECO 3's stages, gates, equivalence and benches (54 steps).
- The final stage dates its outputs after their inputs' stamp, so make no longer runs it again for
  each target that needs final views.
- ``make signoff`` runs seven levels in four lanes.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.5 remain. ECO 3 leaves one repeater of the old reset tree on each level without a
load (``rebuffer8162`` on the revision, ``load_slew8710`` on the grade), since moving the new source
back along the old path broke the slew limit. ID[15:8] reads as on each level's base, so software
cannot tell an ECO 3 level from it.

Release 1.5
-----------

Release 1.5 adds two levels: layout revision 2 (``mps_r2``), release 1.2's function placed and routed
again at the block's limits in release 1.2's outline, pins and macro row with 48 clusters of spare
cells, and ECO 2 (``mps_r2_eco2``), made on the revision's routed database in metal only. Its sources
are those of commit ``edef067`` (tag ``v1.5``). The whole sign-off run, in a clean checkout of
``9bd49b8``, and the checks run again at ``202bb02`` and ``edef067`` are recorded in the run record
Release 1.5. The RTL, constraints, macro models and ECO 1's RTL patch are those of
release 1.4, and the block's, ECO 1's and the grade's routed layouts are unchanged (DEF
``bf6479b17e6d1abe``, ``ca11fe165bafb8b1`` and ``97e8aab412283fc6``).

Changes
~~~~~~~

- The floorplan places and fixes spare clusters where a level's settings plan them, with the grid
  derived by query from a 20 um reach (Specification, section Spare cells). The revision carries 704
  spares in 48 clusters, 87 um2, with their flops as sinks of the trees and on the scan chains of
  their domains (``runs/spares.rst``).
- ``make mapping-trials`` maps a change at the data inputs of the registers that it touches onto the
  spares' functions and proves the spliced netlist equal to the changed sources' synthesis. ECO 2
  takes two NOR2 and two inverters.
- ECO 2: a CONTROL write with STOP set loads PAUSE with 0 whatever its bit 2, and ID[15:8] reads 0x03
  (Interface chapter, section ECO 2). Its stage reconnects four spares and routes eleven nets with
  every other net held; no cell is added, removed, moved or resized (``runs/eco2.rst``).
- The clock tree stage can stop a trunk clock's taps a whole pad short of their target and aim a short
  tree at an offset from core_clk's mean. Only the revision uses them, to keep net_clk's skew within
  60 ps and its ``dlog_`` port registers within 10 ps of release 1.2.
- ECO 1's case ``stop_while_draining`` holds a swap response back in the fabric model, so its
  AtomicSwap is in flight at STOP by construction.
- The floorplan gate checks that each domain keeps its chain count with chains within one flop of
  each other, and the equivalence check takes spare flops off the layout's copy once it has seen that
  they reach only scan inputs. Both are seen to refuse a spoiled input.
- The held-clock-net step of the route stage and ``make trunk-report``, which no level used, left the
  flow (the last commit with them is ``689076f``).
- ``make signoff`` runs the five levels in three lanes of at most two levels each, with each level's
  own checks one after another after its run; five runs at once took more memory than the machine's
  47 GB.
- After an ECO the floorplan gate judges each domain's chain count, not its balance, since ECO 1's
  new flops lengthen the chains that they join. The revision's four-state check reads its final
  netlist, with the spares.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.4 remain, except the likely-but-not-certain AtomicSwap of ECO 1's
``stop_while_draining``. The revision has no spare flop on cfg_clk, and its west clusters keep 0.6 um
of the 20 um reach.

Release 1.4
-----------

Release 1.4 signs off all three levels: the block (``mps``), ECO 1 (``mps_eco1``) and the speed grade
1250 (``mps_1250``). Its sources are those of commit ``689076f``, whose whole sign-off run in a clean
checkout and whose ``--release`` run of each level are recorded in the run record Release 1.4. The
RTL, constraints, macro models and ECO RTL patch are those of release 1.3. The block's and ECO 1's
routed layouts are unchanged (DEF ``bf6479b17e6d1abe`` and ``ca11fe165bafb8b1``, extraction
``1f47d9a7abbcb420`` and ``502c824a9fe08172``), and so is the grade's (DEF ``97e8aab412283fc6``,
extraction ``46c3bf02aa05feb2``).

Changes
~~~~~~~

- The host fabric model counts its response delays in core_clk cycles of the run's own clock and
  takes directed lists ahead of all other traffic. The errors test meets every gap from -6 to +6
  core cycles between an AtomicSwap's R and B once, with error responses at the required gaps of 0
  and +3, and the marks test meets a mark at the read request with the slot both in WAIT and in
  READ by held and taken requests. Every required case of every test is now reached by a directed
  stimulus or by construction, at each level's period and at any seed
  (``runs/bench-directed-cases.rst``).
- The order-free windows of a core reset against the last drain and of a stream reset against a
  page's last beat are stated at the pins, with bounds from the synchronizer stages (Interface,
  section ECO 1), and swept by bench cases. The core-reset case is one of ECO 1's cases, which all
  fail on the released RTL. The stream-reset case is in the base bench
  (``runs/bench-reset-windows.rst``).
- The route stage can route a level's named clock nets alone once repair has placed its last cell
  and hold them while the signal nets are routed, and ``make trunk-report`` compares their final
  length with that lone route. No level names any in this release, and all three layouts are
  unchanged. On the grade, held trunks kept every interface within 10 ps of release 1.2 but left
  core_clk's skew over its limit (``runs/grade-1250-trunks.rst``).
- The route gate takes a slack waiver only for the level that names it (``LEVEL:slack:ITEM``).
- CI runs ECO 1's bench on the released RTL, where each ECO case must fail.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.3 remain, except the grade's open bench items, which are closed, and the
order-free reset windows of ECO 1, which now have bench cases. Which clock trunk the router detours
in the grade is still outside the flow's control, and a change ahead of routing can move the port
registers' arrival by up to 14 ps. The outer bounds of the reset windows rest on a synchronizer that
resolves late, which the simulation does not show.

Release 1.3
-----------

Release 1.3 adds the speed grade 1250, level ``mps_1250``: release 1.2's function in release
1.2's outline, pins and macros, implemented again for an 800 ps core_clk and a 1600 ps cfg_clk.
Its sources are those of commit ``60e2dba``, whose whole sign-off run in a clean checkout gave SIGNOFF
PASS for ``mps`` and ``mps_eco1`` and SIGNOFF OPEN for ``mps_1250``, with only the listed items open,
as the run record Release 1.3 gives. The released RTL, bench, constraints and patches are untouched,
and ``make`` rebuilds the layouts of release 1.1 and 1.2 exactly.

Changes
~~~~~~~

- ``make mps_1250-final`` builds the grade from a copy of the patched sources, synthesized against
  its own functional constraints in ``mps_1250/``, on release 1.2's floorplan with every pin copied
  from it. ``make mps_1250-handoff`` writes its views, with the same files as the block's.
- Setup at SS is +26.9 ps at 800 ps, hold +9.7 ps at FF, and the mean clock arrival at each
  interface's port registers lies within 7.4 ps of release 1.2's at SS and FF. The other figures
  are in the README and the grade's run record.
- The tree stage can move a trunk off the middle row and give an interface's port registers a
  branch of their own, where a level's settings ask for it. The block's scan-chain tracing follows
  clock inverters. Neither changes the block's or ECO 1's layout.
- The clock report measures the port registers' arrival of each interface and judges it against
  another layout's report, and the cell report gives the leakage at SS.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.2 remain, and the grade adds these:

- The locked bench's errors test does not reach one of its required cases at 800 ps (a swap whose
  B follows its R by three core cycles), so the grade's bench, gate-level, coverage and mutant runs
  stay open. The same RTL passes them at 851 ps.
- Which clock trunk the router detours over the first staging slices is outside the flow's
  control, so a change upstream of routing can move the port registers' arrival by up to 14 ps.

Release 1.2
-----------

Release 1.2 of the block is ECO 1, level ``mps_eco1``, on the routed layout of release 1.1. Its
sources are those of commit ``c576e9e``, whose whole sign-off run in a clean checkout gave SIGNOFF
PASS for ``mps`` and for ``mps_eco1``, and the run that releases it is recorded in the run record
Release 1.2. The released RTL, bench, constraints and flow scripts are those of release 1.1, and
``make`` rebuilds the release 1.1 layout exactly: the patched RTL and bench stand in ``eco/``, and
``make eco1`` builds the ECO layout from the release database.

Changes
~~~~~~~

- STATUS[2] IDLE reads 1 when no pass is active or pending and no page is left in the walker,
  the descriptor queue, the issue pipeline, a slot, a page read or a page buffer. IDLE rises
  within six core_clk cycles of the last beat taken on the stream.
- EVENTS[5] DRAINED is set when IDLE rises after a descriptor was written, and IRQ_ENABLE[5]
  puts it on csr_irq. A reset of an idle block sets no further event, and IDLE stays 1.
- ID[15:8] reads 0x02.
- The Interface chapter's section ECO 1 gives the fields, the bounds at the pins, what each reset
  does to IDLE and DRAINED, and the outcome where requests meet, after a review of its draft
  (design review E1-4 to E1-17). The bench has a case for each, 25 in all, and each fails on the
  released RTL.
- The layout adds 379 cells and removes 27, moves none, and reroutes 914 nets. Three scan chains
  are longer (chains 0, 2 and 10). Setup (+21.2 ps at SS), hold (+9.5 ps at FF) and the drop
  (2.02% VDD, 2.07% VSS) are those of release 1.1, and the clock figures lie within 0.3 ps of
  them.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.1 remain, and ECO 1 adds these:

- The cone cells were all given the strongest super-low-threshold size of their function, which
  the slot tree into IDLE needed. Cells with slack to spare were not sized down, so the ECO adds
  57 um2 of cell area and 371 super-low-threshold cells.
- The order-free windows of the ECO section's reset table have no bench case.

Release 1.1
-----------

Release 1.1 of ``mps`` is commit ``9bbb5ac``. It changes the testbench, the Interface chapter, the
start-state runs, the comparison of the views with sign-off and the documents, and neither the RTL,
the constraints nor the layout scripts. Its layout, rebuilt from a clean checkout, is identical to
that of release 1.0 (the same DEF SHA-256), and so are the results of release 1.0 under Results,
measured again, except that power on the changed workload run is 168.0 mW. The run that releases
it is recorded in the run record Release 1.1.

Changes
~~~~~~~

- The Interface chapter says that the block takes an AtomicSwap's ID when it prepares the swap,
  that the ID counts as outstanding while the swap waits inside behind one held on AW or W, and
  what STOP, PAUSE, a core reset and the end of the window do to it. Its table of meeting
  requests gives the outcome, or that the order is free, for every case in the design review's
  list of where requests meet, and the bench has a case for each.
- The Interface chapter gives the walker's rate at the ports as exact cycle counts from a
  window's last AtomicSwap R beat, and the window run checks them. A walker that took one cycle
  more on every walk passed the old check and fails the new one.
- ``make start-states`` runs every bench test from all ones and from random start states, 32
  runs in all, where it ran only the reset test.
- The comparison of the views with sign-off reads each output arc at the pin's own capacitance
  plus the load. The 85 ps by which the fabric's outputs read better in the SS view was an error
  of that comparison, and every output now agrees with sign-off within 6 ps.

Known limitations
~~~~~~~~~~~~~~~~~

- Hold at FF has its thinnest margin, 9.5 ps, on scan SI paths between neighbouring flops.
  Register-file inputs keep at least 25.5 ps.
- The register files have a typical Liberty view only. Every figure that rests on their timing
  or power, the IR drop included, is an estimate, and so is every arc through them in the views.
- The views' clock-to-output arcs carry no derating, while their input checks do. The chip should
  derate the block's delay arcs by 5% as the Integration notes say. The views leave out the ports'
  driving cell, so the inputs read 1 to 28 ps better than at sign-off.
- The walk rate is checked exactly only on the last half of a window, which the pins show.
- The eight bench tests without resets run from one random start state each, the reset tests
  from three.
- The GDS holds the register files as named references without layout.

Release 1.0
-----------

Release 1.0 of ``mps`` is commit ``a7d5f81``, tagged ``v1.0``. It is the first release of the
block to chip integration: a flat ASAP7 layout of 293.166 by 73.44 um with 96 in-flight slots,
19 register files and 48,415 synthesized cells, signed off in both modes at SS, TT and FF. The run
that releases it is recorded in the run record Release 1.0.

Results
~~~~~~~

Figures are those of the whole sign-off run of ``a7d5f81`` and of the project's clock and cell
reports on the same layout.

=================================== ============================== ====================================
Target                              Limit                          Release 1.0
=================================== ============================== ====================================
core_clk setup, SS                  851 ps period                  +21.2 ps
hold, both modes, SS / TT / FF      0 ps                           +28.7 / +19.2 / +9.5 ps
clock insertion, SS                 at most 380 ps                 361.2 ps (core_clk)
skew within a domain, SS            at most 60 ps                  51.9 ps (core_clk)
scheduled groups, SS                within 15 ps of -70 ps         -69.8 ps and -69.3 ps
SLVT cells                          at most 32%                    8.3%
hold buffers                        under 7% of cell area          2.60%
static IR drop, SS                  at most 3% per rail            2.02% VDD, 2.07% VSS
throughput                          at most 65 net_clk cycles      65 cycles a page
cells                               at most 97,000                 48,415 synthesized, 60,266 placed
die area                            at most 21,531 um2             21,530 um2
power, workload, SS                 none                           168 mW, 144 mW of it in the macros
DRC, LVS, router violations         none                           pass, pass, 0
=================================== ============================== ====================================

Views delivered
~~~~~~~~~~~~~~~

``make handoff`` builds the views from the final layout into ``build/mps/handoff/``, with a
manifest of their SHA-256 sums. They are the GDS, the abstract LEF, Liberty views at SS, TT and
FF in functional mode, the netlist without fill and taps and the physical netlist with them, one
SPEF (the kit has one RC rule set), an SDC for each of the modes ``func`` and ``shift``, the clock
reports with the skew schedule, and the scan chain tables. The Integration notes describe each
file and how to read it.

Known limitations
~~~~~~~~~~~~~~~~~

- Hold at FF has its thinnest margin, 9.5 ps, on scan SI paths between neighbouring flops.
  Register-file inputs keep at least 25.5 ps.
- The register files have a typical Liberty view only. Every figure that rests on their timing
  or power, the IR drop included, is an estimate, and so is every arc through them in the views.
- At SS the Liberty view reads the ``hfi_`` outputs about 85 ps better than sign-off does, for a
  reason not yet found. Those outputs should be budgeted from sign-off's figure. The views leave
  out the ports' driving cell, so the inputs read 3 to 28 ps better than at sign-off.
- The walker's rate on clean words is checked only as the difference between a long and a short
  clean walk, so a change that slowed every walk equally would pass the bench.
- The Interface chapter does not say whether a swap whose ID the block has allocated but not yet
  offered on AW counts as outstanding, and the bench avoids that window. A fabric that answers an
  ID only after its AW handshake does not reach it.
- The start-state runs cover the reset test from all ones and three random states. The other
  bench runs start from the simulator's default state.
- The GDS holds the register files as named references without layout.
