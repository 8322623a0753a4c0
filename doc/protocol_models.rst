Protocol models
===============

A dirty page passes from the host bitmap through the harvester, the walker,
the slot tracker, the read engine and staging to the receiver, and a page can
be written, harvested again or marked while an earlier copy of it is still in
flight. The rules that keep every page sent, sent once per cause and sent in
order were checked with three Murphi models before the slot tracker's RTL was
written. Each model is checked by rumur, whose verifier is compiled with
``cc -O2 -mcx16`` and run on two threads, at the smallest size at which
requests meet on one page, one slot or one write port.

``make model`` runs the three models outside CI. Eleven of the design rules
listed below are boolean constants in the models, true in the design. ``make
model`` also runs each model once with each such rule set false and requires
the verifier to report the fault that the rule prevents, so each check is
seen to work. The run fails when a model reports an error, when a variant
passes, or when any verifier gives no verdict within 300 s.

page_lifecycle
--------------

This model follows pages as messages. A guest write increments the page's
value, sets its bitmap bit and puts the page into the dirty log. A pass
harvests the bitmap word with one AtomicSwap to zero, and the walker turns
each set bit into a descriptor. Issue matches a descriptor against the slots
and either hits a busy slot or claims a FREE one. The read engine pops the
read queue, takes a staging buffer, gives the page the next stream sequence
and issues the burst. Host memory is read at any point between the issue and
the last beat, bursts return in issue order, and the last beat completes the
slot. The framer sends the oldest header with the oldest full buffer, and the
receiver keeps the newest copy of each page with its sequence and generation.
A net reset can empty staging at any time, after which software clears
``stream_lost``, marks the window dirty again and runs one more pass. The
last pass runs with the guest paused.

A message that the receiving state does not expect is an error, for example a
completion for a slot that is not in READ or a read queue entry whose slot is
not in WAIT. The model checks the following:

* no page is held by two slots that are not FREE,
* each WAIT slot is in the read queue exactly once,
* a page never leaves under another page's header,
* stream sequences leave in increasing order, and each later copy of a page
  carries a later sequence, data no older and a generation no lower,
* marks requeue a slot at most once per claim,
* once the final pass has ended and everything has drained, the receiver
  holds the newest value of every page,
* no state other than that final one is without an enabled rule.

The last check is rumur's deadlock detection. Every run of this model is
finite (each requeue consumes a mark or a descriptor, and both are bounded),
so it also shows that the final state can be reached from every state. The
liveness form of the same check tripled the run time and is not used here.

.. list-table:: page_lifecycle sizes
   :header-rows: 1

   * - item
     - size
   * - pages (one bitmap word)
     - 2
   * - slots
     - 2
   * - staging buffers
     - 2
   * - descriptor queue and dirty log
     - 2 entries each
   * - guest writes
     - 2
   * - passes
     - 3, plus one after each net reset
   * - net resets
     - 1

Left out are core, cfg and iommu resets, AXI error responses, pause and stop,
dirty-log overflow, and the crossing FIFOs. The issue pipeline is one atomic
step here and is checked cycle by cycle in slot_pipeline. A page is read as
one value, so a torn read is not modelled. That is safe because any write
that lands during a read comes after the harvest that started the copy and
sets the bit again. Sequences are renumbered by rank after every step, since
only their order matters, so the wrap of the 48-bit counter is not covered.
A hot-page set larger than the slot count needs a third page and is left to
the bench.

slot_pipeline
-------------

This model is the slot tracker clock by clock. One rule is one core cycle,
with four inputs: a descriptor from the walker, a mark from the dirty-log
FIFO, read-queue acceptance by the read engine and the last beat of the
oldest burst. All stages advance together. The tables are the slot states
and page registers, the record macro, the descriptor queue, the read queue
and the read engine's list of outstanding slots. Issue runs I0 to I4 as
planned, with one descriptor in the pipeline at a time. Marks run M0, M1 and
M2, and M2 updates the slot state in its own cycle. Completion, mark hit,
issue hit and read issue on one slot are one next-state function.

A harvest is tracked per page from the descriptor's arrival until a read of
the page starts. The model checks the following:

* at most one write to the record macro and one push into the read queue in
  each cycle,
* no page in two slots, and a hit vector with at most one bit,
* a claim only of a FREE slot, a read issue only of a WAIT slot, a completion
  only of a READ slot, and a record read at issue that matches the slot,
* no descriptor lost: a harvested page is always in the queue or pipeline, or
  in a WAIT slot, or in a READ slot that is redirtied, and a dropped
  descriptor leaves its page in one of those slots,
* from every state the tracker can drain to all FREE with nothing pending.

Covers confirm that the same-cycle cases occur, among them a duplicate hit
taken at I4 on a slot whose last beat lands in that cycle (design review
DR-4), a hit void at I4 because its slot freed after I2, a claim waiting for
a requeue push, and a mark and an issue hit on one slot in one cycle.

The sizes are 2 slots, 2 pages, a descriptor queue of 2 and 2 outstanding
bursts. With 3 pages the model took 231 s and 3.0 million states without
the liveness check, so the model stays at 2 pages. At that size a claim finds
no free slot only when its hit has gone void. Sequences, staging, the host
frame and the generation are left out, and the read engine accepts or
completes at any cycle, which covers every read latency.

segment_buffer
--------------

This model is the bitmap segment buffer clock by clock. One rule is one core
cycle, with three inputs: an AtomicSwap issued by the harvester, a response
from any outstanding swap with the old word's bits, and the pause input.
Responses return in any order. The buffer has one write port, shared by the
returning words and the walker's one-bit clears. The model checks that:

* the write port has at most one writer in each cycle,
* a returning word never overwrites a word that has not been walked,
* the walker reads only words that have arrived,
* each set bit of every harvested word gives exactly one descriptor, with the
  right word number, checked when its half is released,
* from every state the window can finish.

The sizes are two halves of 2 words, 2 bits per word, 4 outstanding swaps
and a window of 8 words, so each half is filled twice. B responses, error
responses, the response lane selection and descriptor queue backpressure are
left out.

Rules for the specification
---------------------------

The models depend on the rules below. Each must be stated in the
specification, and those marked with a counterexample were shown necessary.

Page lifecycle:

#. The IOMMU must set a logged page's bitmap bit no earlier than the write is
   visible to the block's reads (counterexample 3). This is in addition to
   the rule that every logged write sets the bit.
#. A hit on a WAIT slot, by a mark or by a duplicate descriptor, is ignored.
   This is safe only with rule 1.
#. A requeued copy is read with the record written at its claim, so its
   header carries the claim's host frame and pass generation even when a
   later pass's duplicate descriptor caused the requeue. The receiver orders
   copies of a page by sequence, and the generation of successive copies of a
   page never decreases.
#. Marks are ignored on a requeued copy and duplicate descriptors are not
   (counterexample 4). A duplicate descriptor can therefore requeue a
   requeued copy once more in each pass.
#. A net reset restarts the stream sequence at 0, and the receiver must then
   forget the sequences of the copies that it holds (counterexample 12). No
   other reset clears the sequence, so it keeps rising across a core reset,
   which the receiver does not see.
#. At a net reset the read engine marks every outstanding burst for discard.
   The data of a discarded burst is not written to staging, its last beat
   completes its slot as an ordinary completion (a redirtied slot is
   requeued), and no read is issued until the last discarded burst has
   returned (counterexample 1).
#. A net reset ends the pass. Harvest and walk stop, harvested words not yet
   walked are dropped, descriptors already queued are issued as usual, and
   ``stream_lost`` is set. Software must mark the whole window dirty again
   before it clears ``stream_lost`` and starts the next pass
   (counterexample 2).

Slot tracker:

8. Every hit decision uses the slot state at the start of the cycle. A hit on
   a WAIT slot whose read issues in that same cycle is ignored, because that
   read starts after the descriptor's harvest.
#. The I2 compare counts only slots that are not FREE. At I4 a hit is taken
   only if its slot is still not FREE, and otherwise the descriptor is a miss
   (counterexample 6).
#. While I4 holds a descriptor, I3 encodes the free slots again in every
   cycle and I4 claims the registered result. A slot freed in cycle t can be
   claimed in cycle t+2 at the earliest. Only I4 claims, so the registered
   slot is still FREE at I4.
#. In READ, a completion with the redirtied bit set, or with an issue hit, or
   with a mark hit on a first copy, gives WAIT with the requeued-copy bit set
   and redirtied clear (counterexample 5). A completion alone gives FREE, and
   a hit alone sets redirtied.
#. I4 waits one cycle only when it would claim in a cycle in which a
   completion requeue pushes the read queue (counterexample 7). A hit drops
   the descriptor and never waits.
#. The next descriptor enters I0 in the cycle in which the one ahead leaves
   I4, so its I2 compare sees that claim. The descriptor queue's full flag is
   taken at the start of the cycle.
#. The record macro is written only at claim and read at read issue, at least
   one cycle later, and that read returns the new record. With rule 12 a
   requeue never shares a cycle with a claim, so the model found no second
   writer even if a requeue rewrote the record. The record is still written
   only at claim because of rule 3.

Segment buffer:

15. Each AtomicSwap reserves a buffer address (half and word) at issue, and its
    response is written at the address looked up by its response ID
    (counterexample 8). Words kept in the order they return lose their
    positions, so the buffer does not hold harvested words in arrival order.
#. A half goes to the walker once every word reserved in it has arrived. The
   last half of a window may be partial and goes when the window's last word
   has arrived. Halves are walked in the order they were filled.
#. A returning word always has the write port. The walker's clear waits in a
   one-entry register and is written in the first cycle without a returning
   word (counterexample 9).
#. The walker holds at most one pending clear and issues no descriptor while
   one is pending.
#. A pause drops the walker's word register, and on resume the walker reads
   the word again. It never reads the word that its pending clear addresses,
   and a read returns the word as it was before any write in the same cycle
   (counterexample 10).
#. The walker releases a half to the harvester only after its last clear has
   been written (counterexample 11).

Counterexamples and bench tests
-------------------------------

Each counterexample below is a variant that ``make model`` runs and requires
to fail. The verifier runs on two threads, so the trace it prints can differ
between runs. The table gives the steps that every trace seen shared, and
the bench test that the counterexample becomes.

.. list-table::
   :header-rows: 1
   :widths: 4 22 34 40

   * - no.
     - rule set false
     - trace and reported error
     - bench test
   * - 1
     - discard on net reset
     - The burst for page 0 is outstanding when a net reset empties staging.
       Page 1 is issued into the empty staging, page 0's last beat lands
       first, and page 0's data leaves under page 1's header (page sent under
       another page's header).
     - Net reset with one burst outstanding and another slot in WAIT. The
       scoreboard checks every header against its data, ``stream_lost`` is
       set, and no AR is issued until the old bursts have returned.
   * - 2
     - window marked dirty after ``stream_lost``
     - A net reset after a harvest ends the pass, which drops the harvested
       bits not yet walked along with any outstanding burst or staged page.
       The next pass finds those bits clear and the receiver never gets the
       pages (final data check fails).
     - Net reset between a harvest and the end of its walk, software marks
       the window and runs a pass, and the scoreboard checks the receiver's
       copy of every page in the window.
   * - 3
     - bitmap bit set after the write is visible
     - A write to page 0 sets its bit before its data is visible. A pass
       harvests the bit and reads page 0, still getting the old data, and
       the write lands afterwards. The final pass finds the bit clear and the
       receiver keeps the old data (final data check fails).
     - The bench's host model sets a bit only after the write is visible and
       asserts it. A directed test writes a page whose slot is in WAIT while
       the next pass harvests it and checks the final copy.
   * - 4
     - marks ignored on a requeued copy
     - Two marks of page 1 arrive, one during its first copy and one during
       its requeued copy, and the slot is requeued twice (marks requeued a
       slot twice in one claim).
     - Hot-page run with more hot pages than slots. The pass must finish,
       and the requeue counter may rise by at most one per claim from marks.
   * - 5
     - issue hit counts at completion
     - A duplicate of page 0 hits slot 0 at I2 while it is WAIT. Slot 0's read
       issues during I3, and its last beat lands in the cycle of I4. The
       completion frees the slot and the descriptor is dropped (descriptor
       dropped and its page lost).
     - Directed case of a duplicate descriptor whose I4 cycle is the last beat
       of its slot, with a cover property on that cycle. The page must be
       sent again.
   * - 6
     - I4 rechecks FREE
     - A duplicate of page 0 hits slot 0 at I2, slot 0 completes unredirtied
       one cycle later, and I4 takes the stale hit and drops the descriptor
       (descriptor dropped and its page lost).
     - Directed case of a duplicate descriptor whose slot completes between
       its I2 and I4. The page must be claimed again and sent.
   * - 7
     - claim waits for a requeue push
     - Page 1 is in READ in slot 0. A mark of page 1 reaches M2 in the cycle
       of slot 0's last beat while I4 claims slot 1 for page 0 (two pushes
       into the read queue in one cycle).
     - Bench assertion of at most one read queue push per cycle, and a
       directed claim in the cycle of a mark-driven requeue.
   * - 8
     - response written at its reserved address
     - Two words of one half return in reverse order and land in arrival
       order, so the walker gives the bits of one word the page numbers of
       the other (descriptor for a bit that was not harvested).
     - The fabric model returns AtomicSwap responses out of order, and the
       scoreboard checks the page number of every descriptor.
   * - 9
     - clear yields to a returning word
     - The walker's clear and a returning word write the buffer in one cycle
       (two writes to the segment buffer in one cycle).
     - Bench assertion on the segment buffer write port, with a directed
       clear in the cycle of a returning word.
   * - 10
     - no read under a pending clear
     - The walker issues bit 0 of word 1 and its clear yields to a returning
       word. A pause drops the word register, the walker reads word 1 again
       while the clear still waits, and bit 0 is issued twice.
     - Pause in the cycle after a descriptor while swap responses return
       back to back. The descriptor count must equal the number of set bits.
   * - 11
     - release after the last clear
     - The clear of the last word of half 0 yields to returning words. The
       walker releases half 0, back-to-back words refill it, and the old
       clear then lands on the new word and removes a set bit (harvested bit
       never issued). It needs a window of three halves.
     - Window of at least three halves with back-to-back swap responses at
       the end of each half. Every set bit must give one descriptor.
   * - 12
     - receiver reset with the stream
     - Page 0 is sent, and a mark during its read requeues it. A net reset
       restarts the sequence, the requeued copy is read and sent with
       sequence 0, and the receiver still holds the first copy's larger
       sequence (later copy carries an earlier sequence).
     - The receiver lies outside the block, so the integration notes require
       it (Resets). The bench's model counts sequences from the last stream
       reset, and a later copy must carry a larger sequence than an earlier
       one after the same reset.

Results
-------

Measured with two verifier threads. The time is the verifier's run alone,
and translation and compilation add about 30 s to a full ``make model``,
which took about 100 s with all variants.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - page_lifecycle
     - 7,649,275
     - 24,978,590
     - 51 s
     - no error, all 5 covers hit
   * - slot_pipeline
     - 206,406
     - 3,298,590
     - 26 s (10 s without the liveness check)
     - no error, all 6 covers hit
   * - segment_buffer
     - 30,075
     - 283,826
     - 2 s
     - no error, all 4 covers hit

Each of the twelve variants failed with its expected error in under 2 s.
