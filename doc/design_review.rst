Design review
=============

The plan was reviewed before any design work by reviews that had no part in
it. They worked concrete cases through the plan, recomputed its budgets and
reported only faults that they could show. Each row below gives such a case
and the fix that the plan then took. A second review of the revised plan and
the Interface chapter found the five cases R2-1 to R2-5, whose fixes now stand
in the Interface chapter. The reviews also recomputed the area, the macro fit,
the pin counts of each edge, the throughput against host read latency and the
-70 ps clock groups, and found them within budget.

The bench runs and the protocol models named below passed at the commit that
the README names for its figures. Rows whose run is a layout check give the
result of the sign-off run in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A page written every 2 us is marked during each read and requeued at
       each completion. Once more such pages than slots are in flight, no slot
       frees, the descriptor queue fills and the pass stalls while the stream
       repeats the same pages.
     - serious
     - Hits in WAIT are ignored, and marks requeue a slot at most once for each
       claim. Each write that the IOMMU logs must also set the page's bitmap
       bit, so the next pass sends the page.
     - +test=marks with a hot-page set larger than the slot count, which must
       finish its pass; page_lifecycle (requeue bound, no deadlock)
     - passed: bench and protocol models
   * - DR-2
     - A claim and a requeue write two records through the one write port of
       the record macro in the same cycle. One write is lost and a page goes
       out under another page's header. A landing AtomicSwap word and a walker
       clear meet in the same way at the segment buffer.
     - serious
     - The stream sequence comes from a counter at read issue and travels in
       the header FIFO. The record is written only at claim. I4 waits one cycle
       when a requeue pushes the read queue. The walker's clear yields to a
       landing word.
     - slot_pipeline (one writer per write port per cycle); assertions on both
       write ports in +test=marks and +test=duplicates
     - passed: bench and protocol models
   * - DR-3
     - A 24-bit sequence wraps after 2^24 pages (64 GiB), inside one pass of a
       large guest, and a later copy of a page then carries a smaller sequence.
     - moderate
     - The sequence is 48 bits in the header. The record holds the host frame
       and the pass generation.
     - scoreboard check of rising sequences in +test=workload and +test=marks;
       page_lifecycle (a later copy carries a later sequence)
     - passed: bench and protocol models
   * - DR-4
     - A duplicate descriptor hits a slot at I2, and the slot completes in the
       cycle of I4. The descriptor is dropped and the slot is freed, and the
       page, whose bitmap bit that harvest cleared, is not sent again.
     - serious
     - Completion, mark hit and issue hit on one slot in one cycle go through
       one next-state function. A hit on a completing slot counts and requeues
       the slot.
     - slot_pipeline; +test=duplicates with same-cycle completions and a cover
       property
     - passed: bench and protocol models
   * - DR-5
     - After a start and a stop, a register reset clears the stop toggle and
       the core sees an edge that stops the next pass. A core reset clears the
       core's copy of the start toggle and a pass starts by itself.
     - serious
     - While the register side or the core is in reset, the core's copy of each
       toggle follows the toggle.
     - +test=reset_cfg_iommu and +test=reset_core, which check that no pass
       starts or stops by itself
     - passed: bench and protocol models
   * - DR-6
     - A core reset with two bursts and sixteen AtomicSwaps outstanding. Their
       responses arrive after the reset, fill the next page buffer under a new
       header and land old words under reused IDs.
     - serious
     - core_rst_n must also reset the fabric interface unit's port, which
       discards outstanding responses. The sticky CORE_RESET_SEEN event tells
       software to mark the window dirty again.
     - +test=reset_core with the fabric model discarding outstanding
       transactions, and no mismatched page in the scoreboard
     - passed: bench and protocol models
   * - DR-7
     - A net reset at data beat 30 with strm_ready low clears the framer before
       a last beat is taken, and the receiver takes the next header as beat 31.
     - moderate
     - A net reset drops strm_valid and the first beat after it is a header.
       net_rst_n must also reset the transport's receive side. A core reset
       alone ends the page with strm_last and strm_error.
     - +test=reset_net and +test=reset_core, which check the first beat after
       each reset
     - passed: bench and protocol models
   * - DR-8
     - core_clk to the east end on an M7 trunk with a repeater every 40 um
       takes about 450 ps of insertion against 380 ps. M7 is vertical in this
       kit, so an east-west trunk on it cannot be routed.
     - serious
     - An M6 trunk with double width and spacing and a BUFx16f about every 110
       um, an insertion budget of 350 ps at the east end, and western sinks
       padded to match.
     - insertion and skew scripts on the first clock tree, at SS and FF
     - passed: insertion 361 ps and skew 52 ps on core_clk at SS
   * - DR-9
     - With a registered strm_ready the output register cannot tell whether its
       beat was taken, and it sends the beat twice or drops valid. On
       hfi_arready a repeated AR fetches into a page buffer that is not
       reserved.
     - serious
     - Each ready drives the load enable of its output register through a
       buffer tree, with the skid buffer behind it. strm_ready enters at the
       middle of the stream pins.
     - +test=backpressure at full rate with the protocol checker; signoff slack
       on the placed ready paths
     - passed: bench and protocol models
   * - DR-10
     - With 60 ps of skew in core_clk, the AR and R registers at one end of the
       north edge and the AW, W and B registers at the other miss sign-off's
       port-register window of 42.5 ps by 6 to 19 ps.
     - moderate
     - The port registers of each interface lie within 30 ps of their domain's
       mean arrival.
     - signoff clocks; skew script on the first clock tree
     - passed: sign-off clocks
   * - DR-11
     - The stage budget assumed 45 ps of clock-to-output and no skew. A scan
       flop at SS gives 80 to 95 ps, and a stage sized to 710 ps misses by
       about 115 ps.
     - moderate
     - A stage budget of 595 ps, derived in the Specification under Budgets.
     - signoff slack at SS, with scan flops, clock gates, OCV and uncertainty
     - passed: functional setup +21 ps at SS
   * - DR-12
     - The 3% IR limit is stated at SS, where the share of the supply grows by
       1.23. A grid designed to 2.6% at typical reads about 3.2% at SS.
     - moderate
     - IR drop is judged at SS, and the grid is designed to 2.4% at typical.
     - signoff ir with the power corner at SS
     - passed: 2.0% on VDD and 2.1% on VSS at SS
   * - R2-1
     - A net reset empties staging while four bursts are outstanding. Their
       beats arrive after staging has reopened and fill buffers under the
       headers of new pages.
     - serious
     - Bursts outstanding at a net reset are received to their last beat and
       discarded, and staging reopens only after that.
     - +test=reset_net with four bursts outstanding; page_lifecycle
     - passed: bench and protocol models
   * - R2-2
     - Pages in staging or in flight at a net reset are discarded. Their bitmap
       bits are already clear, so no later pass sends them.
     - serious
     - STREAM_LOST is sticky, and software must mark the window dirty again
       before the next pass.
     - page_lifecycle; +test=reset_net
     - passed: bench and protocol models
   * - R2-3
     - A new pass starts while descriptors of the previous pass are queued.
       They are claimed with the new guest base and read from the wrong host
       addresses.
     - serious
     - The core's copy of the window registers loads only when the walker is
       done and the descriptor queue and the issue pipeline are empty.
     - +test=duplicates, whose second pass changes GUEST_BASE while
       descriptors of the first are queued
     - passed: bench and protocol models
   * - R2-4
     - AtomicSwap responses return out of order. Words stored in the order they
       return are walked as if in window order, and their bits are sent as the
       wrong pages.
     - serious
     - Each word is written at the address reserved for its request, which the
       response ID selects, and a half goes to the walker only when all its
       words have landed.
     - +test=workload and +test=window with responses out of order
     - passed: bench and protocol models
   * - R2-5
     - No reset has a minimum length and a clear is not acknowledged. A short
       reset on one side of a crossing FIFO is missed by the other side, which
       keeps its pointer and reopens on stale entries.
     - serious
     - Every reset is held at least 32 ns, and every crossing FIFO is cleared
       by a four-phase handshake.
     - +test=reset_core, +test=reset_net and +test=reset_cfg_iommu at 32 ns in
       each cycle of a crossing; +test=reset_all from a random start
     - passed: bench and protocol models

Cases found after the RTL freeze
--------------------------------

The sign-off run of the frozen design left the cases below thin or unstated.
Each was worked through on the frozen RTL and the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F-1
     - From an all-ones start, both flops of each reset synchronizer read as
       released, so the synchronized reset is a known 0 for two cycles while
       the rest of the state is still all ones. The assertions judged that
       state and fired at the first clock edges, before any reset had acted.
     - minor
     - Each assertion also waits for its own domain's first synchronized
       reset cycle. Only assertion code changed, and the synthesized netlist
       is identical.
     - make start-states: all twelve tests from all ones, each also from
       one random state, and the four reset tests from random states 1, 2
       and 3, resets at 32 ns alone and together
     - passed: start-state runs
   * - F-2
     - The register files have a typical view only, so their 50 ps input
       hold at FF is an estimate. A hold path that ends on a register-file
       pin with less margin than the flops' 10 ps repair margin could fail
       on silicon whose macro hold is longer.
     - moderate
     - None needed. The 20 worst hold paths at FF in each mode are all scan
       SI paths between neighbouring flops (9.1 ps). Register-file inputs keep
       at least 25.5 ps in functional mode and 30.8 ps in shift mode, because
       the scheduled groups clock the macros 70 ps early.
     - hold paths by class at FF, in both modes, on the routed layout
     - passed: layout timing
   * - F-3
     - The walk-rate check bounded only the difference between a clean walk
       of 64 words and a short one. A walker that took one cycle more on
       every walk passed the bench.
     - minor
     - The Interface chapter gives the walk rate at the ports as exact
       figures from the last AtomicSwap R beat of a window, and the bench
       checks them.
     - +test=window, walks of 64 words and of a shorter window, clean and
       with a set bit in the last word, and tests/cases/walk_late.patch,
       which fails it
     - passed: bench
   * - F-4
     - The Interface chapter did not say whether a swap whose ID the block
       has taken but not yet offered on AW counts as outstanding. A stray
       response on that ID would be taken as the swap's, and the bench
       avoided that window.
     - minor
     - The ID counts as outstanding from the moment it is taken, and the
       chapter gives the outcome of STOP, PAUSE, a core reset and the end of
       the window on such a request.
     - M-10 to M-13 below
     - passed: bench

Where requests meet
-------------------

The Interface chapter gives the outcome wherever two requests meet on one
register, slot, ID or buffer, in its table under Where requests meet, under
AtomicSwaps and under Resets. Each case is listed below with the bench run
that covers it. The counts are printed by that run in the sign-off bench run
of commit ``f6e67fe`` (``--only lock,design,bench,coverage``), in which every
run passed. Where the pins cannot show the cycle of a meeting, the row names
the protocol model or RTL assertion that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 14 50

   * - ID
     - Case
     - Stated under
     - Covered by
   * - M-1
     - mark and completion on one slot, one cycle
     - Where requests meet
     - +test=marks, with writes chased to the last beat, and slot_pipeline for the cycle itself
   * - M-2
     - duplicate descriptor hit and completion on one slot, one cycle
     - Where requests meet
     - +test=duplicates, and the slot_pipeline cover of a hit on a slot completing in the same cycle
   * - M-3
     - claim and requeue push the read queue in one cycle
     - Where requests meet
     - the read queue assertion in +test=marks and +test=duplicates, and slot_pipeline
   * - M-4
     - mark and claim of the same page
     - Where requests meet
     - +test=marks, claimed pages marked twelve times and each sent once. The cycle is not
       visible at the pins.
   * - M-5
     - mark and the read request of its page
     - Where requests meet
     - +test=marks, 64 pages written at their read request with hfi_arready high one cycle in
       ten: 25 marks found the slot in READ and 39 in WAIT
   * - M-6
     - duplicate descriptors of one page
     - Where requests meet
     - +test=duplicates, eight more sweeps of a word in flight, DUPLICATE_HITS exact
   * - M-7
     - AtomicSwap word and walker clear at the segment buffer
     - Where requests meet
     - the walker's write port assertion in every run, +test=window with whole words at both
       ends of each half, and the segment_buffer cover of a clear yielding to a returning word
   * - M-8
     - R and B of one AtomicSwap close together
     - Where requests meet
     - +test=errors, 48 swaps in random order up to seven cycles apart: 14 in one cycle at the
       pins, 3 with B three cycles after R, where both reach the harvester in one cycle
   * - M-9
     - R beats of ID 0 and of swap IDs interleaved
     - Where requests meet
     - +test=workload and +test=backpressure, scoreboard of every beat
   * - M-10
     - AtomicSwap waiting inside and STOP
     - AtomicSwaps
     - +test=pause_stop, first swap held 200 cycles on AW: only it is taken, the other words
       keep their bits, and the next pass takes AWIDs 16 to 31 in turn
   * - M-11
     - AtomicSwap waiting inside and PAUSE
     - AtomicSwaps
     - +test=pause_stop: no swap taken while paused, then the waiting word with AWID 17
   * - M-12
     - AtomicSwap waiting inside and the end of the window
     - AtomicSwaps
     - +test=pause_stop: STATUS 01 and PASS_DONE clear while it waits, then the last word
   * - M-13
     - AtomicSwap waiting inside and a core reset
     - AtomicSwaps
     - +test=reset_core: no swap taken, every word keeps its bits, AWIDs 16 to 31 afterwards
   * - M-14
     - START while a pass is active or pending
     - Where requests meet
     - +test=pause_stop
   * - M-15
     - STOP and the end of a pass with a START pending
     - Where requests meet
     - +test=pause_stop, STOP at 24 times around the start of the queued pass: 11 cancelled
       it, 6 stopped it after 1 to 3 of its 4 words, 7 came after its last
   * - M-16
     - STOP while PAUSE is 1
     - Where requests meet
     - +test=pause_stop: the pass stays active with set bits landed and ends while paused
       when all are clear
   * - M-17
     - PAUSE with no AtomicSwap left at the end of the window
     - Where requests meet
     - +test=pause_stop, the same two outcomes with all six swaps outstanding at the PAUSE
   * - M-18
     - register write during a pass
     - Where requests meet
     - +test=window and +test=duplicates (R2-3)
   * - M-19
     - register write and the copy at a pass start
     - Where requests meet
     - +test=window, WINDOW_WORDS written at 24 times around the start of a queued pass: 15
       trials took the old value and 9 the new
   * - M-20
     - register read and write in one cycle
     - Where requests meet
     - +test=window, in the register map check
   * - M-21
     - counter read or write while it counts
     - Where requests meet
     - +test=workload, 80 writes to counters, 12 with a step between the reads around them,
       and all counters exact at the end
   * - M-22
     - clearing write and cause of one event
     - Where requests meet
     - +test=errors, FABRIC_ERROR cleared at 24 times around a read error: within 20 ns after
       it 2 trials kept the event and 9 cleared it. A cause at or after the write's edge must
       leave it set, but the same cycle cannot be singled out at the pins.
   * - M-23
     - register reset and a response waiting for its ready
     - Where requests meet
     - +test=reset_cfg_iommu, a write response and read data held at the reset, neither
       offered after it
   * - M-24
     - event cause during a register reset
     - Where requests meet
     - +test=reset_cfg_iommu, an iommu reset inside a register reset sets LOG_LOST after it
   * - M-25
     - START pending at a register reset
     - Where requests meet
     - +test=reset_cfg_iommu, the pending pass runs with the window written after the reset
   * - M-26
     - stream reset with a START pending
     - Where requests meet
     - +test=reset_net: STATUS 11 at the reset, no swap of the pending pass, STATUS 00 after
   * - M-27
     - core reset and transfers in flight
     - Resets
     - +test=reset_core (DR-6, DR-7)
   * - M-28
     - stream reset and page reads in flight
     - Resets
     - +test=reset_net (R2-1)
   * - M-29
     - iommu reset and marks in the dirty-log FIFO
     - Resets
     - +test=reset_cfg_iommu and +test=reset_all
   * - M-30
     - resets that overlap
     - Resets
     - +test=reset_all, 72 resets of nine kinds

ECO 1
-----

The ECO 1 plan was reviewed once after release 1.1, by a review that had no
part in it, given the requirements, the released Interface chapter and RTL,
and the plan (E1-1 to E1-3). Before the RTL patch was written, a second review
with no part in the change, given only the requirements, the patched Interface
chapter and the ECO plan, worked cases through the chapter's ECO section to
break it (E1-4 to E1-17). The bench's measurement and its mutant run found
E1-18 and E1-19. Each fix stands in the chapter's ECO section. The bench cases
named below are in the patched bench (``eco/tb.patch``), print their own
verdict lines and fail on the released RTL (``make eco1-bench-unpatched``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - The release database is filled after routing, so new cells find no
       free site, and hold buffers added after the reroute stay unrouted.
     - serious
     - One round in the order of the post-route stage: fill removed,
       incremental global route, cones, scan and clock hookup, repair with
       new cells only, legalization with every old cell locked, reroute,
       extraction, fill last.
     - the ECO stage; sign-off frozen, placement and routing, and the route
       gate, on the ECO layout
   * - E1-2
     - The new core_clk flops, stitched by nearness, join a chain of another
       domain, and shift mode crosses two trees.
     - serious
     - Each new flop joins a chain of its own domain between two adjacent
       members, never after a synchronizer's first stage. The chain table is
       written again.
     - scan shift through all 16 chains and the floorplan gate's chain check,
       on the ECO layout
   * - E1-3
     - On an idle block a stream reset clears the core's allocate pointer
       before the release pointer comes back cleared, so IDLE falls and
       DRAINED is set by a reset alone.
     - serious
     - Staging counts as free while a reset has it closed, and every IDLE
       term is sampled on one core edge.
     - +test=reset_net, net_reset_idle_pointers: a stream reset at each of
       the eight pointer values; +test=reset_all, idle_resets
   * - E1-4
     - The bound from the last beat was given as five and as six cycles, and
       it fails where the pass ends after the last page has left, or after a
       stream reset.
     - serious
     - The bound is given once, as six core cycles, with its condition.
       Separate figures are given for the end of the pass and for the last
       discarded read.
     - +test=backpressure, idle_after_stall; +test=window, pass_end_idle;
       +test=reset_net, discarded_read_idle
   * - E1-5
     - After a core reset, reads outstanding on the fabric return beats that
       the next pass could take as its own, and the stream side can still
       offer its ending beat while IDLE is 1. PAGES_SENT reads 0 after it.
     - serious
     - The integration notes already require the fabric interface to be reset
       with core_rst_n. The chapter says that IDLE then covers the core only,
       and limits the PAGES_SENT rule to a span without a core or stream
       reset.
     - +test=reset_core, core_reset_draining
   * - E1-6
     - A core reset with a START pending gives two values of IDLE.
     - serious
     - A core reset cancels a pending start, and a START written during it is
       not acted on.
     - +test=reset_core, core_reset_start
   * - E1-7
     - Resets together while draining, or a core reset between the last beat
       and the rise of IDLE, give two outcomes for DRAINED.
     - serious
     - A rise caused by a core reset never sets DRAINED. For a core reset
       whose input falls in core_clk cycles 2 to 5 after the last beat,
       DRAINED is order free.
     - +test=reset_core, core_reset_draining and core_reset_drain_window;
       +test=reset_all, idle_resets
   * - E1-8
     - cfg_rst_n gives IDLE a reset value while the pass goes on, so a read
       after the reset can return 1 with pages in the block.
     - serious
     - STATUS is held by the core. Its reset values are those after
       core_rst_n, and cfg_rst_n does not change it.
     - +test=reset_cfg_iommu, cfg_reset_draining
   * - E1-9
     - STOP with PAUSE set ends the pass only when PAUSE returns to 0, and
       words that land after STOP were left out of the drain.
     - serious
     - The STOP row follows Pass control and counts every landed word.
     - +test=pause_stop, stop_while_draining and pause_while_draining
   * - E1-10
     - Across a stream reset the 3-bit pointer pair could read as taken
       buffers, and a last beat taken just before the reset had no stated
       count.
     - minor
     - The core's view closes before the cleared release pointer can reach it
       and reopens only when both pointers are equal. A last beat at the
       second net_clk edge after the fall of net_rst_n is order free in
       PAGES_SENT.
     - +test=reset_net, net_reset_idle_pointers and the sweep of the stream
       reset across a last beat
   * - E1-11
     - The bounds could not be checked at the pins, because the sampling edge
       of a STATUS read was not tied to a handshake.
     - minor
     - The read samples at the edge at which csr_rvalid rises, and the bounds
       are also given in ns at the pins.
     - +test=backpressure, idle_after_stall
   * - E1-12
     - DRAINED can show up to two cfg_clk cycles after IDLE reads 1, so a
       clear written at once can leave it set.
     - minor
     - The lag is stated, and software clears DRAINED before it writes START.
     - +test=errors, clear_meets_drained and drained_irq
   * - E1-13
     - START meeting the rise of IDLE can leave a one-cycle 1 that no read
       sees.
     - minor
     - The row says so, and which pass DRAINED belongs to.
     - +test=pause_stop, start_meets_idle and start_while_draining
   * - E1-14
     - A word that lands as all ones after a fabric error writes descriptors,
       and the count software compares with was not stated.
     - minor
     - DRAINED follows written descriptors, and PAGES_SENT grows by
       DESCRIPTORS - DUPLICATE_HITS + REQUEUES between two IDLE = 1 reads.
     - +test=errors, fabric_error_page; +test=marks, counting_marks;
       +test=duplicates, counting_duplicates
   * - E1-15
     - A mark meeting the completion of a slot on its requeued copy was said
       to read the page again.
     - minor
     - Such a slot completes and is freed.
     - +test=marks, mark_meets_completion
   * - E1-16
     - The plan says a reset of an idle block sets nothing, while the Resets
       section sets its events.
     - minor
     - None needed: the chapter says no event beyond those of the Resets
       section.
     - +test=reset_all, idle_resets
   * - E1-17
     - A rise of IDLE just before a register reset takes effect is cleared
       from EVENTS, and software waiting for DRAINED then waits for ever.
     - minor
     - The cfg_rst_n row says so, and that software reads IDLE after a
       register reset.
     - +test=reset_cfg_iommu, cfg_reset_draining
   * - E1-18
     - The chapter's first draft gave four core cycles from the last
       discarded beat to IDLE. The bench measured five, which the stages
       give: the beat's pin register, the burst's end, its completion, the
       slot's release and the IDLE register.
     - minor
     - The chapter gives the fifth edge.
     - +test=reset_net, discarded_read_idle
   * - E1-19
     - The mutant run of the patched bench left one survivor: the term of a
       read request still on offer dropped from the outstanding reads.
       Staging then reopens early after a stream reset, and a page whose
       request the fabric takes after the reset is sent.
     - minor
     - None needed in the design or the chapter, which counts a read from the
       rise of hfi_arvalid. The bench gained the case that was missing.
     - +test=reset_net, offered_read_discarded

Speed grade 1250
----------------

The plan for the speed grade (level ``mps_1250``, Specification, section Speed grade 1250) was
reviewed once after release 1.2, by a review that had no part in it, given the requirements, the
plan and the grade's limits against the block's. It worked cases through them and found S-1 to
S-6, whose fixes stand in the grade's limits and plan. Each row names the run or check that covers
it, and the grade's run record gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The limits did not fix the corner of the static-drop check, so the drop could be judged at
       the typical corner, about 1.23 times lower than at SS, while the grade adds current
       (1.6 mW a macro, more clock and logic power, more super-low-threshold leakage).
     - serious
     - The grade's limits judge the drop at SS.
     - Sign-off ir on the grade's layout, at SS.
   * - S-2
     - The chip's tree is balanced to release 1.2's clock arrival. A rebuilt tree that arrives
       early or late moves the port paths and the neighbours' hold at the chip, while block
       sign-off, which times ports from the block's own mean arrival, passes.
     - serious
     - The mean clock arrival at each interface's port registers stays within 10 ps of release
       1.2's at SS and FF, and the Integration notes give both grades' figures.
     - The clock report on both layouts (``make mps_1250-checks``, against release 1.2's reports).
   * - S-3
     - The outline is fixed at 20,743 um2 of core. A faster synthesis with 10% more cell area
       would start placement near 66%, where legalization loses more than the deficit.
     - serious
     - Trial synthesis first, threshold swaps and sizing before wider structures, and the
       starting utilization measured and held to at most 66%.
     - The floorplan gate on the grade's layout and the trial's record.
   * - S-4
     - Most failing classes are registers that feed themselves, which scheduled skew cannot
       help, and the grade could be handed off as 1.25 GHz with a residual internal miss.
     - serious
     - A grade-only RTL patch for a class that the other means cannot close, with the locked bench
       passing unchanged, and a listed miss with the period that the grade meets otherwise.
     - Sign-off slack on the grade's layout. The trial needed no patch.
   * - S-5
     - One more full-size flow in CI takes CI well past its aim.
     - minor
     - Flows at pinned thread counts, side by side, and CI's time recorded.
     - CI's run time in the README.
   * - S-6
     - A single threshold misses classes that lose more than the core stage, such as the cfg_clk
       paths and the ``csr_`` ports, and the cfg_clk to core_clk paths.
     - minor
     - The failing endpoints are sorted by clock pair and path class from the trial's report.
     - The trial's record.

Release 1.4
-----------

The plan for release 1.4 (required bench cases by construction, and the grade's clock trunks held
on their routes) was reviewed once after release 1.3, given the requirements, the plan, the grade's
run records, the bench's fabric model and errors test, the ECO bench patch, the Interface chapter's
ECO reset table and the clock tree stage. It worked cases through them and found R-1 to R-5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The new bench could not be signed off while the release 1.3 bench stood locked, since
       sign-off compares the bench and the ECO bench patch with the locked copies at every level.
     - serious
     - The bench and the ECO bench patch leave the lock for this release and are locked again as
       released afterwards.
     - The lock check in every sign-off run of the release.
   * - R-2
     - A pending list for the grade alone left no place for the project's own waivers, whose route
       gate keyed every slack waiver to the block, nor for a fault that a directed case might find
       in the locked RTL at 851 ps.
     - serious
     - The pending list stays open to any row, the block and ECO 1 must pass with none, the route
       gate takes a slack waiver only for the level that names it, and a real fault stays in as a
       failing, listed test.
     - The route gate and its self-test on the three layouts, and ``make signoff``.
   * - R-3
     - The core-reset order-free window was stated from IDLE's internal rise, which the pins
       cannot see, and the PAGES_SENT window at a stream reset is released behaviour, so its case
       would pass on the released RTL and fail the check that every ECO case fails there.
     - serious
     - Both windows are stated at the pins with bounds from the synchronizer stages (Interface,
       section ECO 1, Resets), and swept. The PAGES_SENT case is in the base bench.
     - ``+test=reset_core`` (core_reset_drain_window, ECO bench) and ``+test=reset_net`` at each
       level, and ``make eco1-bench-unpatched``.
   * - R-4
     - Errors at all 13 close-pair gaps on R, on B and on both would send about 2,500 pages, past
       the phase's window and time-outs, and past 40 s for the twelve runs.
     - serious
     - Errors only at the required gaps of 0 and +3, the other gaps clean, and the window and
       time-outs sized to the list.
     - The bench time of each level's sign-off run (``runs/bench-directed-cases.rst``).
   * - R-5
     - No other horizontal layer crosses the macro row, wider spacing reserves no track, and the
       router moves wires marked fixed, so the plan's first means could not hold the trunks. With
       the detour gone, the port branches' offsets could leave ``hfi_`` and ``strm_`` early.
     - serious
     - In release 1.4, the route stage routed named clock nets alone once repair had placed its
       last cell and held them as special wiring, one spacing wider on each side, while the signal
       nets were routed. It did nothing unless a level's settings named the nets. The port branches were
       aimed again from the measured arrivals. Held trunks left core_clk's skew over its 60 ps
       limit in three builds, so the grade keeps release 1.3's tree and the detour stays listed.
       No level used the step, and release 1.5 took it and the trunk report out of the flow
       (the trunk record names the commit that had them).
     - The trunk report on the grade with held trunks and on two builds with the placement density
       moved, the clock report on each (``runs/grade-1250-trunks.rst``), and the block's and ECO 1's
       unchanged DEF hashes in the release's sign-off run.

Release 1.5
-----------

The plan for release 1.5 (layout revision 2 with spare cells, and ECO 2 in metal only) was reviewed
once after release 1.4, given the requirements, the plan, the Interface chapter, the register RTL
and ECO 1's configuration and records. It worked cases through them and found SP-1 to SP-4. It also
recomputed the utilization, the cell ceiling, the threshold share, the hold-buffer area, skew and
insertion with spare flops as sinks, and the sign-off and CI times, and found them within budget.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - One row of clusters at a 30 um pitch leaves band-edge row points 23.4 um from a cluster,
       a staging channel's middle at least 29.7 um from any cluster outside the channels, and the
       match array without a cluster. An x1 spare over 30 um takes about 50 ps at SS, more than the
       slack of the worst core paths.
     - serious
     - The floorplan derives the grid by query from a 20 um reach: a small cluster in each staging
       channel, one band row whose pitch follows from the depth it must reach, and further clusters
       where points are still out of reach. The spare report fails beyond the reach.
     - The spare report on the revision's routed layout, and its refusal of the placed layout with
       one cluster taken out (``make mps_r2-spare-report-selftest``), in the run record Spare
       cells.
   * - SP-2
     - Every CONTROL write loads PAUSE from bit 2, so a STOP written as 0x2 already clears PAUSE
       on the revision, and a register reset in the cycle of a write of 0x6 drops the write on both
       RTLs. Cases of those meets could not fail on the revision, and two rows would change meaning
       unlisted.
     - serious
     - ECO 2 is stated as STOP loading PAUSE with 0 whatever its bit 2. The Interface chapter's
       ECO 2 section restates each changed row and writes out the unchanged ones. Only cases whose
       outcome at the pins changes must fail on the revision; the reset case passes on both.
     - ``make eco2-bench-unpatched``, and the ECO 2 bench at its level's sign-off.
   * - SP-3
     - ECO 1's cone method would rebuild the whole read-data bit 8 mux for the ID version (ten
       sources, 20 to 25 gates of AND4 and AND5), functions that no spare has, spread over at
       least five clusters. Its counter sources are core_clk registers, so its budget is 851 ps.
     - serious
     - The change is made at the two registers' data inputs, synthesis restricted to the spares'
       functions maps it, equivalence proves it, and the mapping is tried on the revision's netlist
       before its layout, which sets the cluster content. The read-data bit is budgeted at 851 ps.
     - ``make mapping-trials`` (ECO 2 and a read-data source swap, both proved), the equivalence
       check of ECO 2's layout, and its sign-off slack (run record ECO 2).
   * - SP-4
     - The released chains hold 301 to 995 flops by domain, so chains balanced within one flop
       across all 16 cannot hold.
     - minor
     - Each domain keeps its chain count, and its chains stay within one flop of each other.
     - The floorplan gate's chain balance item, its refusal of a layout with one flop moved between
       chains (``make check-chains-selftest``), and scan shift through every chain of the revision.

Release 1.6
-----------

The plan for release 1.6 (ECO 3, which repairs the beat kept on offer across a core reset and the
stream sequence that a core reset cleared) was reviewed once, given the requirements, the patched RTL,
the change list and ECO stage, the two ECO layouts and the documents. It worked through core resets
with the header, a middle beat and the last beat kept and taken during and after the reset, two core
resets 60 ns apart, a stream reset alone and with either reset inside the other, and the gate-level
plan against the patched RTL. It found E3-1 to E3-5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E3-1
     - The new source's buffers were grouped by count along the long axis, and a repeater of the old
       reset tree whose loads all moved took the new source in their place. One such repeater stood
       at the far end of a chain from the west edge, so a spare BUFx2 drove 169 um and its load saw
       327 ps of slew against 320 ps. On the grade one enable buffer drove 204 um (402 ps).
     - serious
     - A repeater takes the new source only within 30 um of its loads; one farther off stays on the
       old tree without a load. The clock gates' enable is one NAND2 feeding a buffer for each group
       of four neighbouring gates.
     - The ECO stage's electrical count (0 slew, capacitance and fanout violations on both levels)
       and sign-off's electrical check.
   * - E3-2
     - With the sequence cleared at a stream reset and the receiver keeping its copies, a page sent
       again after the reset carries a smaller sequence than the copy the receiver holds (the
       protocol model fails with "later copy carries an earlier sequence").
     - serious
     - The integration notes require net_rst_n to make the receiver forget its copies' sequences.
       The page model restarts the sequence at a net reset and resets the receiver's sequences with
       it, and the variant that keeps them must fail.
     - ``make model`` (page_lifecycle passes, counterexample 12 fails as required).
   * - E3-3
     - On the levels without ECO 3, a kept last beat taken after the reset frees a buffer of the
       emptied staging. Where a later page is already staged, that page goes out with another
       page's data, not only the stop that the first description gave.
     - serious
     - The integration notes, the README and the release notes give both outcomes for those levels.
     - A unit simulation of the framer, staging and read engine in the review (mismatched beats on
       ECO 2's RTL, none on ECO 3's). The bench's case covers the empty-staging outcome only, which
       the README lists.
   * - E3-4
     - A read offered before a stream reset and taken after the clear takes sequence 0 and is
       discarded, so the first page sent carries 1, where the draft said 0.
     - minor
     - The Interface chapter states it (Stream).
     - The bench's model, which counts the reads taken since the last stream reset, in the reset_net
       case of a read offered across the reset.
   * - E3-5
     - ID[15:8] reads the same on each ECO 3 level as on its base, so software cannot tell them
       apart.
     - minor
     - None: ECO 3 changes no register, and the chip knows the level that it takes.
     - The integration notes' ECO 3 section.
