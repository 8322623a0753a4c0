Interface
=========

This chapter gives what the block shows at its ports and registers. A testbench
can be written from it alone. The internal structure is in the specification.

Ports
-----

Every port is registered at the pin inside the block. Ready outputs are low
while the logic behind them is in reset, so no transfer is accepted then.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================================
Port            Dir   Width  Description
=============== ===== ====== ===========================================================
core_clk        in    1      core clock, 851 ps
cfg_clk         in    1      register clock, 1702 ps, core_clk divided by 2, rising edges aligned
iommu_clk       in    1      dirty-log clock, 1250 ps, asynchronous
net_clk         in    1      stream clock, 1000 ps, asynchronous
scan_clk        in    1      scan shift clock, 10 ns, used only when scan_mode is 1
core_rst_n      in    1      core reset, low active, asynchronous assertion and release
cfg_rst_n       in    1      register reset, as above
iommu_rst_n     in    1      dirty-log reset, as above
net_rst_n       in    1      stream reset, as above
scan_mode       in    1      0 in functional mode; 1 selects scan_clk for every flop
scan_en         in    1      0 in functional mode; 1 shifts the scan chains
scan_in         in    16     scan chain inputs
scan_out        out   16     scan chain outputs
=============== ===== ====== ===========================================================

Host fabric (AXI5 manager, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================================
Port            Dir   Width  Description
=============== ===== ====== ===========================================================
hfi_arvalid     out   1      page read request
hfi_arready     in    1
hfi_araddr      out   52     host address of the page, 4 KiB aligned
hfi_awvalid     out   1      AtomicSwap request
hfi_awready     in    1
hfi_awaddr      out   52     host address of the bitmap word, 8 byte aligned
hfi_awid        out   5      16 plus the swap tag (0 to 15)
hfi_wvalid      out   1      AtomicSwap data (all zero, not a port)
hfi_wready      in    1
hfi_wstrb       out   64     eight strobes of the word's byte lane, 0xFF shifted by 8 x hfi_awaddr[5:3]
hfi_bvalid      in    1      write response
hfi_bready      out   1      high from one core_clk cycle after the core reset ends until the next core reset
hfi_bid         in    5
hfi_bresp       in    2
hfi_rvalid      in    1      read data, page beats and AtomicSwap old words
hfi_rready      out   1      as hfi_bready, rising at the same edge
hfi_rid         in    5
hfi_rdata       in    512
hfi_rresp       in    2
hfi_rlast       in    1
=============== ===== ====== ===========================================================

The AXI fields that never change are not ports. Their values are in the
integration notes.

Dirty log (iommu_clk)
~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================================
Port            Dir   Width  Description
=============== ===== ====== ===========================================================
dlog_valid      in    1      a page number written by the guest
dlog_ready      out   1      low when the dirty-log FIFO is full, closed or in reset
dlog_page       in    40     guest page number
=============== ===== ====== ===========================================================

Stream (net_clk)
~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================================
Port            Dir   Width  Description
=============== ===== ====== ===========================================================
strm_valid      out   1      a beat is offered
strm_ready      in    1      the beat is taken in the cycle in which both are high
strm_data       out   512    header or page data
strm_last       out   1      last beat of a page
strm_error      out   1      with strm_last only: the receiver must discard the page
=============== ===== ====== ===========================================================

Register port (AXI4-Lite subordinate, cfg_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================================
Port            Dir   Width  Description
=============== ===== ====== ===========================================================
csr_awvalid     in    1
csr_awready     out   1
csr_awaddr      in    12     byte address; bits 1:0 are ignored
csr_wvalid      in    1
csr_wready      out   1
csr_wdata       in    32
csr_wstrb       in    4      byte strobes; only strobed bytes of a register change
csr_bvalid      out   1
csr_bready      in    1
csr_bresp       out   2      OKAY, or SLVERR for an address outside the map
csr_arvalid     in    1
csr_arready     out   1
csr_araddr      in    12
csr_rvalid      out   1
csr_rready      in    1
csr_rdata       out   32
csr_rresp       out   2      OKAY, or SLVERR for an address outside the map
csr_irq         out   1      level interrupt, high while any enabled event is set
=============== ===== ====== ===========================================================

The register port takes one write and one read at a time. A write is accepted
when both its address and its data are valid, in one cycle, and its response
follows. A read and a write may be accepted in the same cycle; their order is
free, because a read of a register that the write changes returns either
value.

Registers
---------

Every register is 32 bits wide at a 4-byte aligned address. Fields not listed
read as zero and ignore writes. A write to a read-only register has no effect
and gets OKAY. An access to an address not listed gets SLVERR, reads zero and
changes nothing. The register reset (cfg_rst_n) sets every field to its reset
value. Counters belong to the core and are cleared by core_rst_n only.

======= ================= ====== ======== ============================================================
Offset  Name              Access Reset    Fields
======= ================= ====== ======== ============================================================
0x000   ID                RO     see text [31:16] 0x4D50, [15:8] version 0x01, [7:0] number of slots
0x004   CONTROL           RW     0        [0] START (write 1, reads 0), [1] STOP (write 1, reads 0), [2] PAUSE
0x008   STATUS            RO     0        [0] PASS_ACTIVE, [1] START_PENDING
0x00C   EVENTS            W1C    0        [0] PASS_DONE, [1] STREAM_LOST, [2] LOG_LOST, [3] CORE_RESET_SEEN, [4] FABRIC_ERROR
0x010   IRQ_ENABLE        RW     0        [4:0] one enable for each bit of EVENTS
0x020   BITMAP_BASE_LO    RW     0        [31:3] host address bits 31:3 of bitmap word 0
0x024   BITMAP_BASE_HI    RW     0        [19:0] host address bits 51:32
0x028   GUEST_BASE_LO     RW     0        [31:12] host address bits 31:12 of guest page 0
0x02C   GUEST_BASE_HI     RW     0        [19:0] host address bits 51:32
0x030   WINDOW_FIRST_LO   RW     0        [31:0] index of the first bitmap word of the window, bits 31:0
0x034   WINDOW_FIRST_HI   RW     0        [1:0] bits 33:32 of that index
0x038   WINDOW_WORDS      RW     0        [31:0] number of bitmap words in the window
0x03C   GENERATION        RW     0        [23:0] pass generation carried by every page of the pass
0x040   WORDS_HARVESTED   RO     0        bitmap words landed in the segment buffer
0x044   DESCRIPTORS       RO     0        descriptors written to the descriptor queue
0x048   DUPLICATE_HITS    RO     0        descriptors dropped because their page was in flight
0x04C   MARKS             RO     0        dirty-log marks taken from the FIFO
0x050   MARK_HITS         RO     0        marks that set a slot's redirtied bit
0x054   REQUEUES          RO     0        completions that sent a slot back to WAIT
0x058   PAGES_READ        RO     0        page read requests issued (hfi_ar handshakes)
0x05C   PAGES_SENT        RO     0        pages whose last beat was taken on the stream
0x060   SWAP_ERRORS       RO     0        AtomicSwaps with an error on R or B
0x064   READ_ERRORS       RO     0        page reads with an error on any beat
======= ================= ====== ======== ============================================================

ECO 1 adds fields to ID, STATUS, EVENTS and IRQ_ENABLE, as section ECO 1
below gives. ECO 2 changes the ID version and what a CONTROL write
with STOP set loads into PAUSE, as section ECO 2 below gives.

Counters are 32 bits and wrap. PAGES_SENT counts a page once its buffer is
freed, which the core sees a few cycles after its last beat. Pages discarded
after a stream reset are not counted.

An event bit is set by its cause and cleared by writing 1 to it. csr_irq is
the OR of the events that IRQ_ENABLE enables, registered in cfg_clk.

Pass control
------------

A pass sweeps the window once. Writing START sets START_PENDING. The pass
starts when the previous pass has ended and the descriptor queue and the issue
pipeline are empty. At that moment the core copies BITMAP_BASE, GUEST_BASE,
WINDOW_FIRST, WINDOW_WORDS and GENERATION, START_PENDING falls and PASS_ACTIVE
rises. Registers written later take effect at the next pass. Slots of the
previous pass may still be in flight, because their records hold their host
addresses. A second START while one is pending has no further effect.

PASS_ACTIVE stays high until the last harvested word has been walked. Then
PASS_DONE is set. A window of zero words starts and ends at once.

PAUSE holds the pass. While it is 1 no new AtomicSwap is issued and no new
descriptor is written. AtomicSwaps already issued land, and slots, reads and
the stream go on. When PAUSE returns to 0 the pass goes on from the next bit,
so no page is skipped or repeated.

STOP ends the pass early. It cancels a pending start. No new AtomicSwap is
issued; words whose AtomicSwaps are outstanding still land and every word that
has landed is walked, since its bitmap bits are already cleared. The pass then
ends as above. A write with START and STOP both set stops the current pass and
leaves the new start pending.

Data and addresses
~~~~~~~~~~~~~~~~~~

Word i of the window (i from 0 to WINDOW_WORDS - 1) has index
w = WINDOW_FIRST + i modulo 2^34 and host address BITMAP_BASE + 8w modulo 2^52.
Bit b of word w stands for guest page p = 64w + b. The host address of page p
is GUEST_BASE + 4096p modulo 2^52, computed when the page is claimed.

The walker takes the words of the window in ascending order and the bits of a
word from bit 0 upwards, so descriptors are written in ascending page order.

Host fabric use
---------------

AtomicSwaps
~~~~~~~~~~~

Each bitmap word is swapped to zero with one AtomicSwap of 8 bytes: hfi_awid
is 16 plus a free tag, hfi_wstrb selects the word's lane, and the data is
zero. Up to 16 are outstanding. AW and W are offered together and each is held
until its own handshake. The old word returns on R with hfi_rid equal to the
request's ID, in lane hfi_awaddr[5:3] of hfi_rdata, with hfi_rlast high, and
the response on B with the same ID. The word is landed when both have
arrived, in either order or in the same cycle. A tag is reused only after
that.

The block takes the lowest free tag when it prepares an AtomicSwap. A tag is
freed at the fourth core_clk edge after the edge that takes its R at the pins,
or at the edge after the one that takes its B if that is later, and a swap
prepared at a later edge can take it. A B error that follows a good R by four
core_clk edges or more frees the tag at the second edge after the B at the
earliest, and later while the old words of other swaps are being written. Of
two tags whose words land in one cycle, the higher can therefore be taken
first.

While the swap on offer waits for hfi_awready or hfi_wready, the next one
waits inside the block with its ID taken but not yet offered. That ID counts
as outstanding, and an R or B with it would be taken as the swap's response.
The fabric therefore answers on IDs 16 to 31 only for swaps that it has
accepted. No ID is taken while PASS_ACTIVE is 0, and a response on a swap ID
is then ignored. A request waiting inside has not been issued, and what meets
it has the following outcome:

================ ==========================================================================
Meets it         Outcome
================ ==========================================================================
STOP             The request is withdrawn and its ID freed. It is never offered, and its
                 bitmap word keeps its bits for a later pass. The swap on offer is held to
                 its handshakes and lands.
PAUSE            The request stays inside with its ID and is the first AtomicSwap offered
                 after PAUSE returns to 0.
core reset       The request and the swap on offer are dropped without a handshake, and
                 both bitmap words keep their bits.
end of window    When the request is the window's last word, the pass waits for it to be
                 offered and to land, and PASS_ACTIVE stays high until then.
================ ==========================================================================

If hfi_rresp or hfi_bresp of a swap is not OKAY, the old word is unknown. The
word then lands as all ones, so every page of the word is sent, SWAP_ERRORS
counts it and FABRIC_ERROR is set.

Page reads
~~~~~~~~~~

Each page is read with one burst: ARID 0, 64 beats of 64 bytes. Up to four
bursts are outstanding (16 KiB), one for each free page buffer. Their beats
return in order on ID 0 and may interleave beat by beat with AtomicSwap
responses. If any beat of a burst has hfi_rresp other than OKAY, the page is
still sent, with strm_error on its last beat; READ_ERRORS counts it and
FABRIC_ERROR is set. The slot completes as usual.

Responses with an ID that is not outstanding are not expected from a
compliant fabric and are ignored.

Stream
------

Each page goes out as one header beat and 64 data beats, back to back when the
receiver is ready. strm_last marks the 64th data beat. Once strm_valid is high
it stays high, with the same beat, until the beat is taken, except in a stream
reset.

Header beat fields of strm_data:

======== ====== ============================================================
Bits     Width  Field
======== ====== ============================================================
39:0     40     guest page number
63:40    24     pass generation
111:64   48     stream sequence
112      1      requeued copy: the page was read again after a redirtying mark or duplicate
511:113  399    zero
======== ====== ============================================================

Data beat k (1 to 64) carries bytes 64(k-1) to 64(k-1)+63 of the page, byte j
of the beat in strm_data[8j+7:8j], as the host fabric returned it.

The stream sequence is a 48-bit count of page reads, assigned when the read is
issued. A stream reset clears it while staging is closed, and the count starts
again from 0 at the first read taken after that. A read that was offered
before the reset and is taken only after the clear takes 0 and is discarded,
so the first page sent then carries 1. A core reset does not clear the
sequence, because the receiver keeps its copies and their sequences across a
core reset, so the sequence goes on rising. Pages leave in the order in which their reads were
issued, so between stream resets a later copy of a page always carries a
larger sequence, and consecutive pages carry consecutive sequences except for
the gap that a core reset leaves where it discards pages in staging and in
flight.

Dirty log
---------

The IOMMU offers at most one page number per iommu_clk cycle. Marks are never
dropped while the block is out of reset; when the FIFO is full, dlog_ready is
low. A mark on a page that is not in flight has no effect beyond the MARKS
count, because the integration notes require the same write to set the page's
bitmap bit, so a later pass sends the page.

Slot behaviour seen at the ports
--------------------------------

A descriptor whose page is already in flight in a slot is dropped. If that
slot's read has started, its redirtied bit is set. A mark on a page whose read
has started sets the redirtied bit, unless the slot is already on its
requeued copy. A mark on a page that is claimed but not yet read is ignored,
since the read that follows sees the new data. When the last beat of a
redirtied page lands, the page is read again and sent again as a requeued
copy. So a page written while it was being read leaves at least once more,
and a page is requeued by marks at most once for each claim.

Where requests meet
-------------------

Where two requests meet on one register, slot, ID or buffer, the outcome is
as follows. Where the order is free, both outcomes are correct and software
and the fabric must accept either.

============================================ =================================================================
Case                                         Outcome
============================================ =================================================================
mark and completion on one slot, one cycle   The mark counts. A slot in READ and not on its requeued copy
                                             completes as redirtied and is read again.
duplicate descriptor hit and completion on   The hit counts. The slot goes back to WAIT and is read again,
one slot, one cycle                          and the descriptor is dropped.
claim and requeue push the read queue in one The requeue goes first, and the claim waits one cycle.
cycle
mark and claim of the same page, one cycle   The mark is ignored, because the claimed slot is read later.
mark and the read request of its page        Order free. The mark is ignored as in WAIT or sets the redirtied
                                             bit as in READ. Either is safe, since its write was visible
                                             before the request.
duplicate descriptors of one page            Each finds the page in flight and is dropped.
AtomicSwap word lands while the walker       The landing word takes the write port, and the clear follows in
clears a bit                                 a later cycle.
R and B of one AtomicSwap, in one cycle or   The word lands once, when the later of the two has arrived.
a few cycles apart                           SWAP_ERRORS counts the swap once if either is in error.
R beats of ID 0 and of swap IDs interleaved  Each beat goes to its own page buffer or word, in order.
AtomicSwap prepared but not yet offered      As given under AtomicSwaps.
START while a pass is active or pending      One start stays pending until the pass has ended and the queue
                                             is empty.
STOP and the end of a pass with a START      Order free. If STOP acts first, it cancels the pending start.
pending                                      If the pass ends first, the next pass starts and STOP ends it.
                                             Either way no AtomicSwap is offered after STOP acts.
STOP while PAUSE is 1                        The landed words are walked up to their first set bit. The pass
                                             ends while paused only if no landed word holds a set bit, and
                                             otherwise once PAUSE returns to 0.
PAUSE when no AtomicSwap is left to issue    As STOP while PAUSE is 1.
at the end of the window
register write during a pass                 The pass keeps its copy, and the value applies at the next start.
register write and the copy at a pass start  Order free. The pass takes the old or the new value of the
                                             register.
register read and write, one cycle           Order free. The read returns the old or the new value.
counter read or write while it counts        A write has no effect and the count goes on. A read returns the
                                             count before or after the step.
clearing write and cause of one event        The cause wins, and the event stays set.
register reset and a response waiting for    The response is withdrawn and never offered. The register port's
csr_bready or csr_rready                     manager must be reset with cfg_rst_n, since AXI cannot cancel
                                             the access.
event cause during a register reset          The event is set once the register reset has ended.
START pending at a register reset            The start stays pending. The pass starts after the reset with
                                             the register values then written.
stream reset with a START pending            The pending start is cancelled, as by STOP.
============================================ =================================================================

Resets
------

Each reset input must stay low for at least 32 ns. That covers two cycles of
its own synchronizer, the synchronizer of every other clock that must see it
(cfg_clk is the slowest at 1702 ps) and the clear handshake of each crossing
FIFO, with margin. Resets may be asserted alone or together in any order, and
at power-up all four are asserted together. A reset takes effect two cycles of
its clock after the input falls and ends two cycles after it rises. Each
crossing FIFO stays empty and closed on both sides until both sides have seen
the clear, however the resets overlap.

============ ====================================================================================
Reset alone  Effect
============ ====================================================================================
core_rst_n   Every core function stops and is cleared: pass, slots, queues and counters, but not
             the stream sequence (Stream). AXI requests and hfi_rready and
             hfi_bready drop. The stream side keeps the beat on offer until it is taken, ends a
             page that it has begun with one beat carrying strm_last and strm_error, and empties
             staging. Its next beat after that is a header. The kept beat frees no page buffer,
             so staging is empty when the reset ends and the block goes on with its next pass,
             whether the receiver takes that beat during the reset or after it. CORE_RESET_SEEN
             is set, because dirty bits of words whose AtomicSwaps were outstanding are lost. The
             register values stay.
cfg_rst_n    The registers, events and IRQ enables are cleared and csr_irq falls. A running pass
             goes on with its copy of the window. No start or stop is seen because of the reset,
             neither during it nor after it.
iommu_rst_n  The dirty-log FIFO is emptied on both sides and LOG_LOST is set, because marks were
             dropped. dlog_ready is low until the FIFO has reopened.
net_rst_n    strm_valid falls at the third net_clk edge after the input falls (two synchronizer
             stages and the output register). Staging is emptied, STREAM_LOST is set and the pass
             stops as with STOP. Page reads outstanding at the reset are read to the end and
             discarded, and their slots complete. Staging reopens only after that, and its first
             beat is a header. Pages that were in staging or in flight are not sent.
============ ====================================================================================

While cfg_rst_n or core_rst_n is active, the core follows the register side's
START and STOP requests without acting on them, so neither reset starts or
stops a pass on its own.

After CORE_RESET_SEEN or STREAM_LOST, and after FABRIC_ERROR, software must mark
the whole window dirty again before the next pass; after LOG_LOST it must do
the same for the pages that the IOMMU logged during the reset. A register reset
clears these events, so after cfg_rst_n software must mark the whole window
dirty again before the next pass.

Throughput
----------

In steady state the block sends one page every 65 net_clk cycles, header
included, with the receiver always ready and a host read latency of up to about
130 ns. It issues up to four page reads (16 KiB) at a time and drains one
dirty-log mark per core cycle.

Walk rate
~~~~~~~~~

The walker takes a bitmap word without a set bit in one core cycle. At the
ports its rate shows after the last word of a window of n words (1 to 64) has
landed, with no other traffic, the read queue empty and the page buffers free.
The table counts core cycles from the edge that takes the window's last R beat
of an AtomicSwap, whose B came earlier. Every figure is exact, because no
step in the path waits.

============================================================ ============
Event                                                        Core cycles
============================================================ ============
the walker takes the half                                    5
a clean half is handed back, or the descriptor of a set      n + 10
bit in the last word is written
first edge with hfi_awvalid high for the first AtomicSwap    n + 15
of a pass queued behind a clean window
first edge with hfi_arvalid high for the read of a page      n + 21
whose bit is the only one set, in the last word
============================================================ ============

The walk itself, from taking the half to handing it back, thus takes n + 5
cycles, one inside the bound that the Specification gives under Harvester and
segment buffer.

ECO 1: idle status and drained event
------------------------------------

This section belongs to ECO 1 and describes the block as that ECO builds it.
The released design (version 0x01) has none of it. ECO 1 adds one status bit
and one event, so that software knows when the last page of a pass has left
the block before it starts the stop-and-copy phase and compares PAGES_SENT
with its own count.

Registers
~~~~~~~~~

Every other field keeps its meaning, reset value and access.

======= =========== ====== ===== ===================================================================
Offset  Register    Access Reset Field
======= =========== ====== ===== ===================================================================
0x000   ID          RO           [15:8] version 0x02
0x008   STATUS      RO     1     [2] IDLE
0x00C   EVENTS      W1C    0     [5] DRAINED
0x010   IRQ_ENABLE  RW     0     [5] enables DRAINED onto csr_irq
======= =========== ====== ===== ===================================================================

STATUS is held by the core. Its reset values are those after core_rst_n and
at power-up, cfg_rst_n does not change it, and a read always returns the
core's value.

IDLE is 1 when all of the following hold at one core_clk edge:

* no pass is active (PASS_ACTIVE is 0) and no start is pending (START_PENDING is 0);
* the walker holds no bitmap word, and the descriptor queue and the issue
  pipeline are empty;
* every slot is free, so no page waits for its read or is being read;
* no page read is outstanding on the host fabric, from the cycle in which
  hfi_arvalid rises to the last beat of its burst;
* every page buffer is free. A buffer is taken by a read's hfi_ar handshake and
  freed once the last beat of its page has been taken on the stream. While
  staging is closed after a stream or core reset, its buffers count as free,
  because their pages are being discarded.

A page is in the block from the cycle in which its descriptor is written to
the descriptor queue until its last beat is taken or it is discarded. A
requeued copy keeps its slot busy, so a page that is redirtied while it is
read holds IDLE at 0 until its requeued copy has been sent.

DRAINED is set when IDLE rises, outside a core reset, and a descriptor has
been written since IDLE was last 1. A pass that writes no descriptor, such as
a window of zero words or one without a set bit, makes IDLE fall and rise
without setting DRAINED. A word that lands as all ones after a fabric error
writes 64 descriptors, and its pass sets DRAINED. DRAINED is cleared by
writing 1 to it and follows the rules of every other event.

PAGES_SENT counts pages sent with strm_error too. Between two reads of STATUS
that return IDLE = 1, with no core or stream reset between them, PAGES_SENT
grows by exactly as much as DESCRIPTORS - DUPLICATE_HITS + REQUEUES.

Timing
~~~~~~

A read of STATUS returns IDLE as the core held it just before the cfg_clk edge
at which csr_rvalid rises, which is the edge after the one that takes
csr_arvalid. A rise of IDLE at that same edge is seen by the next read.

When the last page's last beat is the last event in the block, the pass
having ended and every slot being free before it, IDLE rises within six
core_clk cycles of the net_clk edge that takes that beat. The release of its
page buffer crosses to core_clk through a two-flop synchronizer, and the sixth
cycle allows for a synchronizer that resolves late. At the pins, with the
clocks of the Clocks section:

* a read of STATUS whose csr_rvalid rises 5.2 ns or more after the net_clk edge
  that takes the last beat returns IDLE = 1;
* with DRAINED enabled and no other event set, csr_irq is high within 10.3 ns
  of that edge.

When the end of the pass is the last event, IDLE rises one core_clk cycle
after PASS_ACTIVE falls. When the last discarded read after a stream reset is
the last event, IDLE rises at the fifth core_clk edge after the edge that takes
the burst's last beat on the host fabric: the beat's pin register, the burst's
end, its completion, the slot's release and the IDLE register each take one
edge.

DRAINED is set in EVENTS at most two cfg_clk cycles after the core_clk edge at
which IDLE rises, and csr_irq follows one cfg_clk cycle later. A read of STATUS
can therefore return IDLE = 1 up to two cfg_clk cycles before EVENTS shows
DRAINED. PAGES_SENT has counted the last page at the edge at which IDLE rises.
Software clears DRAINED before it writes START, and after seeing DRAINED
confirms IDLE = 1 before it reads PAGES_SENT.

Resets
~~~~~~

A reset of an idle block, each of the four alone or all together, sets no
event beyond those that the Resets section gives, and IDLE stays 1 through it.
A core reset cancels a pending start, as it clears the pass, and a START
written while the core reset is in effect is not acted on.

============ =================================================================================
Reset        Effect on IDLE and DRAINED while IDLE is 0
============ =================================================================================
core_rst_n   IDLE is 1 from the first core_clk edge at which the reset is in effect, because
             the core is cleared, and the fabric interface is reset with it as the
             integration notes require. IDLE = 1 then covers the core only, since the stream
             side can still offer the ending beat of a page that it had begun. A rise of IDLE
             caused by a core reset, alone or with other resets, never sets DRAINED.
             CORE_RESET_SEEN is set instead. A core reset that meets the drain of the last
             page sets DRAINED or not as Core reset at the end of a drain gives.
cfg_rst_n    IDLE is not affected. DRAINED is cleared with the other events. A rise of IDLE
             by draining while the register reset is in effect sets DRAINED once the reset has
             ended. A rise that EVENTS has already shown when the reset takes effect is
             cleared by it, so after a register reset software reads IDLE rather than wait
             for DRAINED.
iommu_rst_n  IDLE and DRAINED are not affected.
net_rst_n    The pages in staging are discarded and staging counts as free. The core's view
             of staging closes before the cleared release pointer can reach it, and reopens
             only once both pointers are equal again. The pass stops as with STOP. IDLE
             rises once the pass has ended, the page reads that were outstanding have ended
             and every slot is free, and DRAINED is set then, besides STREAM_LOST from the
             reset. Slots still waiting, and redirtied slots that complete during the reset,
             are read once staging has reopened, and IDLE waits until those pages have been
             sent. A page whose last beat is taken around the fall of net_rst_n counts in
             PAGES_SENT as Stream reset at a last beat gives.
============ =================================================================================

Core reset at the end of a drain
''''''''''''''''''''''''''''''''

The pass has ended and every slot is free when the stream takes the last beat of
the last page. Core cycles are counted from the net_clk edge that takes that
beat: cycle 0 lies between that edge and the next rising edge of core_clk, and
cycle n between the n-th and the (n+1)-th core_clk edge after it. The core
reset is placed by the cycle in which core_rst_n falls.

=================== ===========================================
Fall of core_rst_n  DRAINED after the reset
=================== ===========================================
cycle 0 or 1        clear
cycle 2 to 5        set or clear (order free)
cycle 6 or later    set
=================== ===========================================

The bounds follow from the stages between the pins. The buffer release is
registered at the net_clk edge after the beat. Because a net_clk cycle (1000
ps) is longer than one core_clk cycle and shorter than two, the release is
first sampled at the second or third core_clk edge after the beat, and after the two-flop
synchronizer the IDLE register rises at the fourth or fifth edge, or at the
sixth when the synchronizer resolves late. DRAINED is held in a core register
from the edge after that rise, and cfg_clk records it at any of its edges from
the second core_clk edge after the rise onwards. The core reset synchronizer
takes two core_clk edges after the fall, and the held event is cleared at the
third, where cfg_clk can still record it. A fall close to a core_clk edge may
be taken one edge later. Where the span from the second core_clk edge after the
rise to the third after the fall holds two core_clk edges, one of them is a
cfg_clk edge and DRAINED is set. Where the span is empty, DRAINED is clear, and
where it holds one edge the phase of cfg_clk decides. The bounds hold for any core_clk period between
500 and 1000 ps with cfg_clk at twice that period, so at 851 ps and at 800 ps.

Stream reset at a last beat
'''''''''''''''''''''''''''

This behaviour is that of the released design too. Net cycles are counted from
the net_clk edge that takes the last beat of a page: cycle 0 lies between that
edge and the next one, and cycle -1 is the cycle before it, so a fall in cycle
-1 means that the beat is taken at the first net_clk edge after the fall.

=================== ===========================================
Fall of net_rst_n   The page in PAGES_SENT
=================== ===========================================
cycle -1 or later   counted
cycle -2            counted or not (order free)
cycle -3            not counted
=================== ===========================================

From cycle -4 on no last beat is taken, because strm_valid falls at the third
net_clk edge after the fall. The release of the page's buffer is registered at
the net_clk edge after the beat and moves the release pointer at the next one.
A beat taken at the third edge after the fall is not released, because the
stream reset is in effect there. A beat at the second edge moves the pointer at
the third, at the same edge as the stream side's clear request, and the two
cross to core_clk through two-flop synchronizers, so either can be seen first.
A beat at the first edge or earlier moves the pointer at least one net_clk
cycle ahead of the clear request. That is more than a core_clk cycle, so the
page is counted even when its synchronizer resolves late. The bounds hold for
any core_clk period below 1000 ps.

Where requests meet
~~~~~~~~~~~~~~~~~~~

============================================ =================================================================
Case                                         Outcome
============================================ =================================================================
clearing write to DRAINED and its cause,     The cause wins, and DRAINED stays set.
one cycle
START and the rise of IDLE                   Order free. If START_PENDING rises first, IDLE stays 0 and
                                             DRAINED is set when the next pass has drained, for the pages of
                                             both passes. If IDLE rises first, it is 1 in the core for at
                                             least one core_clk cycle, which a read of STATUS can miss,
                                             DRAINED is set for the earlier pass, and IDLE falls again when
                                             START_PENDING rises.
START while pages of the pass are in the     The new pass starts as Pass control gives, while the pages of the
block                                        earlier pass still drain. IDLE stays 0 and DRAINED is set once
                                             the pages of both passes have left.
mark on a page whose slot has completed, as  The mark counts in MARKS and changes nothing else. IDLE rises and
IDLE rises                                   DRAINED is set. The page's bitmap bit, set by the same write,
                                             sends the page in a later pass.
mark and completion on the last busy slot,   As for any slot: a slot not on its requeued copy is read again,
one cycle                                    and IDLE stays 0 until that copy has been sent. A slot on its
                                             requeued copy completes and is freed.
STOP while pages are in the block            STOP ends the pass as Pass control gives. With PAUSE = 1 and a
                                             landed word holding a set bit, the pass ends only once PAUSE
                                             returns to 0. IDLE rises once the pages of every landed word have
                                             left, including words whose AtomicSwaps were outstanding at STOP.
PAUSE while pages are in the block           PAUSE after PASS_DONE has no effect on draining. PAUSE during a
                                             pass keeps PASS_ACTIVE at 1, so IDLE stays 0.
============================================ =================================================================

ECO 2: STOP clears PAUSE
------------------------

This section belongs to ECO 2, which is built on ECO 1, and describes the
block as that ECO builds it. Before ECO 2 every CONTROL write loads PAUSE from
its bit 2. A STOP written as a read-modify-write of CONTROL while PAUSE is 1
(0x6) therefore leaves the pass paused, and with a landed word holding a set
bit the pass stays active until PAUSE is written 0. ECO 2 makes a write with
STOP set load PAUSE with 0, so that a stopped pass drains and ends with no
second write.

Registers
~~~~~~~~~

Every other field keeps its meaning, reset value and access, as ECO 1 gives
them.

======= =========== ====== ===== ===================================================================
Offset  Register    Access Reset Field
======= =========== ====== ===== ===================================================================
0x000   ID          RO           [15:8] version 0x03
0x004   CONTROL     RW     0     [2] PAUSE: a write with STOP ([1]) set loads 0, whatever its bit 2
======= =========== ====== ===== ===================================================================

CONTROL acts only when csr_wstrb[0] is set, as before. A write without STOP
loads PAUSE from bit 2, and START and STOP act as Pass control gives. After a
write with STOP set, CONTROL reads 0 until PAUSE is written 1 again. The other
rows of this chapter hold as they stand, and ECO 1's section holds for IDLE
and DRAINED: a stopped pass that has drained sets PASS_DONE and then DRAINED.

Where requests meet
~~~~~~~~~~~~~~~~~~~

Each row below restates a row of this chapter that ECO 2 changes. PAUSE kept
at 1 means the write carries bit 2 set, as a read-modify-write of CONTROL
while paused gives.

============================================ =================================================================
Case                                         Outcome
============================================ =================================================================
STOP while PAUSE is 1                        Restates the row of Where requests meet. The write with STOP
                                             loads PAUSE with 0, also when it keeps bit 2 at 1 (0x6). The pass
                                             ends as Pass control gives for STOP: words whose AtomicSwaps are
                                             outstanding land, every landed word is walked to its last set
                                             bit, and PASS_ACTIVE falls and PASS_DONE is set with no further
                                             write, whether or not a landed word holds a set bit. CONTROL then
                                             reads 0.
STOP while pages are in the block            Restates ECO 1's row under Where requests meet of ECO 1: idle
                                             status and drained event. STOP ends the pass as Pass control
                                             gives, also when it is written with PAUSE kept at 1, once the
                                             words whose AtomicSwaps were outstanding at STOP have landed and
                                             been walked, with no second write. IDLE rises once the pages of
                                             every landed word have left, including words whose AtomicSwaps
                                             were outstanding at STOP, and DRAINED is then set.
START, STOP and PAUSE in one write           Restates START and STOP in one write under Pass control. The
                                             current pass stops and the new start stays pending. PAUSE is
                                             loaded with 0, so the new pass starts unpaused once the current
                                             one has ended, and sweeps its window.
STOP meeting an AtomicSwap prepared but not  Restates the rows STOP and PAUSE of the table under AtomicSwaps.
yet offered, while PAUSE is 1                The request waiting inside is withdrawn and its ID freed; it is
                                             never offered, and its bitmap word keeps its bits for a later
                                             pass. The swap on offer is held to its handshakes and lands.
                                             PAUSE is 0 from the write on, so the pass walks that word and
                                             ends once it has landed, with no second write.
============================================ =================================================================

The outcomes below do not change. The first is written out in its own words,
because the row it referred to changes.

============================================ =================================================================
Case                                         Outcome
============================================ =================================================================
PAUSE when no AtomicSwap is left to issue at Unchanged, with no STOP written; the row of Where requests meet
the end of the window                        gave it as STOP while PAUSE is 1, which ECO 2 changes. The landed
                                             words are walked up to their first set bit. The pass ends while
                                             paused only if no landed word holds a set bit. Otherwise
                                             PASS_ACTIVE stays 1, and IDLE 0, until PAUSE is written 0; the
                                             pass then goes on from the next bit and ends.
register reset and a CONTROL write, one      Unchanged. cfg_rst_n falls in the cfg_clk cycle two before the
cycle                                        write's handshake, so that the reset clears the registers at the
                                             edge at which the write would act, the edge after the handshake,
                                             at which csr_bvalid would rise. The write is dropped and no
                                             response is offered, as for a response waiting at a register
                                             reset under Where requests meet. PAUSE is cleared by the reset
                                             and no START or STOP of the write is seen, as Resets gives for
                                             cfg_rst_n. A write of 0x6 thus leaves PAUSE at 0 and a paused
                                             pass going on unpaused to the end of its window, as before ECO 2.
============================================ =================================================================

ECO 3: core reset on the stream side
------------------------------------

This section belongs to ECO 3, which is built on ECO 2 (level ``mps_r2_eco3``)
and on the speed grade (level ``mps_1250_eco3``). ECO 3 changes nothing at the
registers, which read as the level that it is built on gives them. The rules
of Stream and of Resets for the beat kept on offer at a core reset and for the
stream sequence are those that ECO 3 builds.
