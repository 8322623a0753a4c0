Specification
=============

The block ``mps`` sends the dirty pages of a guest under pre-copy migration to
the RDMA transport of the NIC. It sweeps a window of the guest's dirty bitmap
in host memory, clearing each bitmap word as it reads it, reads each page
whose bit was set and streams the page out behind a one-beat header. A page
that is written again while it is being read is read and sent once more. The
block is one flat layout in ASAP7 with 19 SRAM macros and 96 in-flight slots,
and its planned size is 48,415 synthesized cells. The DPU carries two of them,
one for each 400G network port.

The early estimate of about 80,000 cells at 64 slots was corrected by the
first synthesis at full size, which gave 40,221 cells at 64 slots and 48,415
at 96 (Sizing by slot count record). The slot count was then set to 96, the
largest accepted count.

What the block shows at its ports and registers is given in the Interface
chapter. This chapter gives its structure, timing and layout.

Function and data flow
----------------------

A pass sweeps the window once, in ascending word order. Data moves through
the units as follows:

1. The harvester swaps each bitmap word of the window to zero with a 64-bit
   AtomicSwap and writes the old word into the bitmap segment buffer.
2. The walker reads each harvested word, turns each set bit into a
   descriptor (page number and pass generation) and writes it to the
   descriptor queue.
3. The issue pipeline of the slot tracker takes one descriptor at a time,
   matches its page against the in-flight slots and claims a free slot for a
   page that is not in flight. The claimed slot joins the read queue.
4. The read engine takes a slot from the read queue whenever a page buffer is
   free, reads the page from host memory with one 64-beat burst into that
   buffer and gives it the next stream sequence. The slot completes when the
   last beat has been written into staging.
5. The framer, on ``net_clk``, sends each full page buffer as a header beat
   and 64 data beats, then frees the buffer.
6. Dirty-log marks from the IOMMU pass through a crossing FIFO into the mark
   pipeline, which compares each mark with all slots. A mark on a slot whose
   read has started makes the page go out again after it completes.

============================ ========================== ==================================================================
Unit                         Clock                      Contents
============================ ========================== ==================================================================
``mps_csr``                  cfg_clk                    AXI4-Lite subordinate, registers, counter read multiplexer, interrupt
``mps_harvester``            core_clk                   pass control, bitmap word addresses, 16 AtomicSwap tags, B response matching, segment buffer write port
``mps_walker``               core_clk                   segment buffer read, find-first-set over 64 bits, bit clears, descriptor writes
``mps_slot_tracker``         core_clk                   match array, slot states, issue and mark pipelines, record SRAM, read queue
``mps_read_engine``          core_clk                   AR issue, stream sequence counter, R response routing, staging writes, page buffer accounting
``mps_staging``              core_clk and net_clk       16 staging macros, page pointers, header FIFO
``mps_framer``               net_clk                    header and data beats, skid buffer, stream output register
``mps_dlog_fifo``            iommu_clk and core_clk     8-entry register FIFO for dirty-log marks
wrappers                                                ``mps_sram_1r1w``, ``mps_clock_gate``, ``mps_clock_mux``, ``mps_sync``, ``mps_reset_sync``
============================ ========================== ==================================================================

Formats
-------

A page number has 40 bits, for guest physical addresses of 52 bits and pages
of 4 KiB. Bit b of bitmap word w stands for page 64w + b. The host address
of page p is GUEST_BASE + 4096p modulo 2^52. It is computed once, when the
page is claimed, and kept in the slot record as a 40-bit host frame (host
address bits 51:12).

================= ====== ================================================================
Item              Width  Content
================= ====== ================================================================
page number       40     guest physical address bits 51:12
host address      52     page aligned for page reads, 8-byte aligned for AtomicSwaps
bitmap word index 34     window word i is WINDOW_FIRST + i modulo 2^34
descriptor        64     page number in bits 39:0, pass generation in bits 63:40
slot record       64     host frame in bits 39:0, pass generation in bits 63:40
stream sequence   48     count of page reads, assigned at read issue, cleared by a stream reset only
header FIFO entry 114    page number, generation, sequence, requeued copy, read error
================= ====== ================================================================

The header beat carries the page number, generation, stream sequence and
requeued-copy bit in its low 113 bits, as the Interface chapter gives under
Stream. A requeued copy keeps the generation of the descriptor that claimed
the slot. A 48-bit sequence wraps only after about 200 days of streaming at
one page per 65 ns, whereas 24 bits would wrap after 2^24 pages (64 GiB),
inside one pass of a large guest.

Memories
--------

Every macro is a ``fakeregfile`` with one write port and one read port on
separate clocks, used through ``mps_sram_1r1w``. Only a typical Liberty view
exists. Sign-off derates it by 10%, and figures that rest on it are
estimates. The access time is 218 ps typical and 240 ps derated, and input
setup and hold are 50 ps. A write and a read of one word on the same edge
return the old word.

====================== ======================= ============ ============ ==============================================================
Memory                 Macros                  Write clock  Read clock   Use
====================== ======================= ============ ============ ==============================================================
bitmap segment buffer  1 x fakeregfile_128x64  core_clk     core_clk     two halves of 64 harvested words, bit mask used
descriptor queue       1 x fakeregfile_64x64   core_clk     core_clk     64-entry FIFO of descriptors
slot records           1 x fakeregfile_128x64  core_clk     core_clk     one record for each slot, written at claim, read at read issue
staging                16 x fakeregfile_128x64 core_clk     net_clk      4 page buffers of 64 beats, masks tied high
====================== ======================= ============ ============ ==============================================================

The record macro has 128 words and serves any slot count from 16 to 96.

Slot tracker
------------

Slot states
~~~~~~~~~~~

Each slot holds a page in flight. The match array keeps, for each slot, the
page number in a register, the state and two bits:

======= =================================================================
State   Meaning
======= =================================================================
FREE    not in use
WAIT    claimed or requeued, in the read queue, read not yet issued
READ    read issued, until the last beat of the page has landed in staging
======= =================================================================

The redirtied bit records that the page must be read again when its read
completes. The requeued-copy bit records that the slot's current read is a
requeued copy. It is cleared at claim, set at requeue, and sent in the
header.

A hit in WAIT is ignored, because the read that follows sees the new data. In
READ a mark hit sets the redirtied bit unless the slot is on its requeued
copy, and a hit by a duplicate descriptor always sets it, because the harvest
that produced the duplicate has cleared the page's bitmap bit. The bound of
one requeue by marks for each claim keeps a page that is written every few
microseconds from holding its slot for ever. It is safe only because each
write that the IOMMU logs also sets the page's bitmap bit, and the next pass
then sends the page (Integration notes, Guest writes).

Next-state function
~~~~~~~~~~~~~~~~~~~

All events on one slot in one cycle go through one next-state function in
M2. Its inputs are:

- completion: the last beat of the slot's page has landed in staging.
- mark hit: the mark in M2 carries the slot's page.
- issue hit: the descriptor in I4 hit this slot at I2.
- claim: I4 claims this slot for a new page.
- read issue: the read engine takes the slot from the head of the read queue
  for a reserved page buffer. Its AR request follows.

A comparator output is qualified by the slot's state, and a FREE slot does
not hit. Completion occurs only in READ, read issue only in WAIT and claim only
in FREE, and the redirtied bit is always 0 in WAIT. In the table, x stands for
either value.

====== ======== ========== ========== ========== ===== =========== ===================================================================
State  Requeued Redirtied  Completion Mark hit   Issue Claim or    Outcome
       copy                                      hit   read issue
====== ======== ========== ========== ========== ===== =========== ===================================================================
FREE   x        x          0          0          0     0           FREE
FREE   x        x          0          0          0     claim       WAIT, both bits cleared, pushed onto the read queue
WAIT   x        0          0          x          0     0           WAIT, the mark is ignored
WAIT   x        0          0          x          1     0           WAIT, the descriptor is dropped
WAIT   x        0          0          x          x     read issue  READ, a mark is ignored and a hit descriptor is dropped
READ   x        x          0          0          0     0           READ, unchanged
READ   0        x          0          1          0     0           READ, redirtied set
READ   1        x          0          1          0     0           READ, unchanged, because the mark is past the bound
READ   x        x          0          x          1     0           READ, redirtied set, the descriptor is dropped
READ   x        0          1          0          0     0           FREE
READ   x        1          1          0          0     0           WAIT, redirtied cleared, requeued copy set, pushed onto the read queue
READ   0        x          1          1          0     0           WAIT, redirtied cleared, requeued copy set, pushed onto the read queue
READ   1        0          1          1          0     0           FREE, because the mark is past the bound
READ   1        1          1          1          0     0           WAIT, redirtied cleared, pushed onto the read queue
READ   x        x          1          x          1     0           WAIT, redirtied cleared, requeued copy set, pushed, descriptor dropped
====== ======== ========== ========== ========== ===== =========== ===================================================================

A hit in the same cycle as a completion counts. No page is ever in two
slots, and a mark or a descriptor hits at most one slot. A claim and a requeue
do not push the read queue in the same cycle, because I4 waits one cycle when a
requeue pushes.

Issue pipeline
~~~~~~~~~~~~~~

The issue pipeline handles one descriptor at a time. A claim at I4 is in the
page registers before the next descriptor reaches I2, and no bypass is needed
between descriptors. A descriptor takes five cycles from the queue read to the
claim.

====== ==================================================================================================
Stage  Work
====== ==================================================================================================
I0     When the queue holds a descriptor and I1 to I4 are empty, register the queue read address and
       enable at the macro pins.
I1     The queue macro reads. Its data is captured in a register at the macro pins.
I2     Send the page to the issue comparators of all slots and register the 64-bit hit vector. The host
       frame (the pass's guest base frame plus the page number) is formed in I2 and I3.
I3     Reduce the hit vector to one slot and priority-encode a free slot from the FREE vector.
I4     Apply the next-state function. A hit is taken only if the hit slot is not FREE, because it may
       have completed since I2. A taken hit drops the descriptor and, in READ, sets the redirtied bit.
       Otherwise the free slot is claimed: its state becomes WAIT, its page register and record are
       written and it is pushed onto the read queue. I4 waits while no slot is free, and for one cycle
       when a requeue pushes the read queue.
====== ==================================================================================================

Mark pipeline
~~~~~~~~~~~~~

Marks are not stalled. The mark pipeline pops the dirty-log FIFO whenever it
holds an entry, at up to one mark per core cycle, while the IOMMU offers at
most 800 / 1175 = 0.68 marks per core cycle.

====== ==================================================================================================
Stage  Work
====== ==================================================================================================
M0     Read the head of the dirty-log FIFO on its core side and pop it.
M1     Register the page in four copies, one at the centre of each quadrant of the match array. A
       quadrant holds 16 of the 64 slots.
M2     Compare the mark with each slot's page, reduce the hits and update each slot's state and bits by
       the next-state function, in one cycle. Completion, issue hit, claim and read issue of the same
       cycle enter the same function.
====== ==================================================================================================

M2 is a loop of one cycle. A slot's update depends only on its own hit and
events, which keeps the loop inside a quadrant.

Read queue
~~~~~~~~~~

The read queue is a register FIFO of slot indices, as deep as the number of
slots. It takes one push in a cycle, from a claim or a requeue, with the
requeue first. A slot is in the queue only while it is in WAIT, and then
once, and the queue cannot overflow. The read engine pops the head when a
page buffer is free and staging is open. It reads the slot's record for the
host frame and generation, takes the page number from the slot's register
and the requeued-copy bit from its state, and issues the AR request. Slots
therefore leave the queue, and pages leave the block, in the order of claims
and requeues.

Harvester and segment buffer
----------------------------

The segment buffer holds 128 words as two halves of 64. The harvester fills
one half while the walker walks the other. When the harvester issues the
AtomicSwap for window word i, it reserves the buffer address of that word
(the half's base plus i modulo 64) and keeps it, with the word's lane, under
the request's tag. Up to 16 swaps are outstanding, with AWID 16 plus the tag.

AtomicSwap responses return in any order. The old word arrives on R in lane
hfi_awaddr[5:3] and is written at the address reserved for its tag, which the
response ID selects. Each word therefore keeps its place in the window. The
word has landed when both its R beat and its B response have arrived. A word with an
error response on either channel is written as all ones, and all pages of
the word are sent. A tag is free again once its word has landed.

A half is handed to the walker only when all words issued into it have
landed. At the end of a window, or after STOP, the last half holds fewer than
64 words, and the walker is told how many. The walker hands the half back
when it has walked its last word, and the harvester then fills it again.

The walker reads one word at a time, takes its set bits from bit 0 upwards
and writes one descriptor for each. Its buffer reads run ahead of the word
being walked, so a word without a set bit costs one core cycle, and a half of
n words none of which has a set bit is walked and handed back within n + 6
core cycles of its hand-over. For each bit that it turns into a
descriptor it writes a one-bit masked clear into the buffer. The buffer then
holds only the bits still to be sent, and a paused pass goes on from the next
bit. The buffer has one write port. A landing word cannot wait, because
hfi_rready stays high while swaps are outstanding. It takes the port, and the
clear is written in a later cycle.

Staging and page buffers
------------------------

Staging holds four page buffers of 64 beats of 512 bits (16 KiB) in 16
macros, as 8 slices of 64 bits and 2 banks of 128 words. Bits 64s + 63 to 64s
of beat k (0 to 63) of buffer b are stored in slice s, in bank b/2 (rounded
down), at address (b mod 2) x 64 + k. The write port is on core_clk
and the read port on net_clk, which makes the macros the data crossing of the
page buffers.

The read engine reserves a buffer when it takes a slot and issues its burst.
Bursts return in order on ID 0, and each beat of ID 0 goes to the oldest
reserved buffer, at the next beat address. Four page buffers allow four
bursts (16 KiB) outstanding. When the last beat of a burst is written, the
read engine commits the buffer, records a read error in its header entry and
completes the slot.

Two page pointers of 3 bits (buffer index and wrap bit) cross between the
clocks in Gray code. The committed pointer goes from core_clk to net_clk and
tells the framer that a page is ready. The released pointer goes from
net_clk to core_clk and tells the read engine that a buffer is free. A
buffer can be reserved while fewer than four buffers lie between the
reserved pointer and the released pointer as the core sees it. PAGES_SENT
counts from the released pointer on the core side.

The header FIFO has one register entry for each page buffer. The read engine
writes the page number, generation, sequence and requeued-copy bit when it
issues the read, and the read error bit at commit. The framer reads the entry
only after the committed pointer has crossed. The entry is then stable while
it is read, and its bits need no synchronizer.

The framer sends the header beat from the entry and then reads the 64 beats
of the buffer from all eight slices at once. Each slice's read data is
captured in a register in its channel, passes the skid buffer and reaches the
output register at the south pins. strm_error goes with strm_last when the
entry's error bit is set. The framer frees the buffer, by advancing the
released pointer, once the last beat has been taken.

Both crossing FIFOs (staging and the dirty-log FIFO) are cleared by
four-phase handshakes of levels, and each FIFO stays empty and closed on both
sides until its handshakes have ended and both sides are out of reset,
however the resets overlap.

Staging runs two independent handshakes, one started by each side. A side in
reset raises its request, the other side closes, and its acknowledge is the
synchronized request, registered. A side is closed while either handshake is
active on it. The pointer that a side sends across is cleared only after the
other side has closed, so a Gray jump never reaches an open side. The core
side reopens only when no burst is outstanding.

The dirty-log FIFO runs one handshake led by the core. An iommu reset raises
a clear-needed level, held until the iommu side sees a request that starts
after its reset. The core raises a request only while the acknowledge is low,
so it never takes a late acknowledge for a new request. The iommu side zeroes
its write pointer while it sees the request, and the core zeroes its read
pointer when it sees the acknowledge. Neither reset zeroes a pointer
directly. A core reset holds the request high for its whole length, which
closes the dirty-log side during the reset and gives the handshake a known
state from power-up. The request phase ends after the reset. An acknowledge
left high by an earlier clear is then harmless only because a reset of the
minimum length outlasts the request's way through the synchronizer, so this
handshake relies on that minimum.

Host fabric paths
-----------------

Every port is registered at its pin. The R data takes two register stages
from the north pins to the macros, the pin register at the north edge and the
staging write register in its slice's channel. In the cycle between them the
read engine decodes the registered response ID and beat count and sends the
write enables, buffer and beat address to all eight channels, about 205 um
apart at the ends.

The old word of an AtomicSwap arrives in one 64-bit lane of R data, which
spans the width of staging. Lane selection takes two register stages. The
beat is captured in the staging write registers like a page beat, with a
select bit for each slice registered beside it. A 64-bit OR tree of the
selected slice then feeds the swap word register, from which the word goes to
the segment buffer.

A ready input (strm_ready, hfi_arready, hfi_awready, hfi_wready) drives the
load enable of its output register through a buffer tree, and the skid buffer
sits behind that register. The output register therefore knows in the same
cycle whether its beat was taken. AW and W are offered together and each is
held until its own handshake. hfi_rready and hfi_bready fall only in a core
reset, and rise after it as the Interface chapter gives under Ports.

Clocks and crossings
--------------------

========== ============================ ======== ================= ===================================================
Clock      Source                       Period   Setup / hold      Sinks
                                                 uncertainty
========== ============================ ======== ================= ===================================================
core_clk   chip PLL                     851 ps   26 / 8 ps         all core units, staging write side
cfg_clk    same PLL, divided by 2       1702 ps  50 / 8 ps         ``mps_csr``
iommu_clk  IOMMU, asynchronous          1250 ps  35 / 8 ps         dirty-log input and FIFO write side
net_clk    NIC transport, asynchronous  1000 ps  30 / 8 ps         staging read side, framer
scan_clk   tester                       10 ns    50 / 8 ps         all flops in shift mode, through ``mps_clock_mux``
========== ============================ ======== ================= ===================================================

cfg_clk and core_clk come from one PLL with rising edges aligned and are
timed together as synchronous clocks with no exception. Every path between
them has one core_clk period. A cfg_clk signal stays for two core_clk cycles,
so START and STOP reach the core as toggles, which the core edge-detects and
acts on once. PAUSE and the window registers are levels. Core events are held
until the register side has taken them, because a one-cycle core pulse can
fall between two cfg_clk edges.

The other crossings are between asynchronous clocks. Each carries a Gray
pointer or a level through ``mps_sync`` (two flops), or data that a pointer
guards.

================================ ====================== ==================================================
Crossing                         Direction              Scheme
================================ ====================== ==================================================
dirty-log FIFO write pointer     iommu_clk to core_clk  4-bit Gray pointer
dirty-log FIFO read pointer      core_clk to iommu_clk  4-bit Gray pointer
dirty-log FIFO entries           iommu_clk to core_clk  registers read only behind the write pointer
staging committed pointer        core_clk to net_clk    3-bit Gray pointer
staging released pointer         net_clk to core_clk    3-bit Gray pointer
staging macros and header FIFO   core_clk to net_clk    written before commit, read only behind the pointer
clear requests and acknowledges  both ways, each FIFO   levels
reset inputs                     pin to each domain     ``mps_reset_sync``, two flops
reset bridges                    between domains        levels (core and net, iommu and core)
================================ ====================== ==================================================

Each crossing path is bounded by a maximum delay of 0.85 ns, without clock
latency, and has no hold check. The bound is the shortest sending period
(core_clk at 851 ps). The bits of a Gray pointer therefore reach the receiving
synchronizer within one sending cycle of each other. The receiver then sees
either the old or the new pointer, not a mix of two steps.

Speed grade 1250
~~~~~~~~~~~~~~~~

The faster bin (level ``mps_1250``) runs core_clk at 800 ps (1.25 GHz) and
cfg_clk at 1600 ps, still divided by 2 with rising edges aligned. The
uncertainties are those of the table above, and iommu_clk, net_clk and
scan_clk do not change. The crossings and the reset inputs are bounded by
0.80 ns, one core_clk period of the grade, and the scan ports take 30% of the
grade's periods. The port budgets stay in picoseconds, because the
neighbours' clock-to-output and wire do not shrink with the period. The grade
has release 1.2's function, outline, pins and macros, so that the chip can
take either grade in the same slot.

Resets
------

Each reset input is synchronized by its own ``mps_reset_sync`` and used as a
synchronous reset. The synchronizer delays both edges, because no ASAP7 scan
flop has an asynchronous reset. A domain that must see another domain's
reset does so through a level synchronizer, except that cfg_clk and core_clk
see each other's resets directly. Reset clears the control state. Datapath
registers and macro contents are not cleared, because nothing reads them
before it has been written again.

What each reset alone does at the ports is given in the Interface chapter
under Resets. Inside the block it does the following:

============ ==========================================================================================
Reset alone  Internal effect
============ ==========================================================================================
core_rst_n   Pass control, slots, read queue, descriptor queue pointers, segment buffer halves, swap
             tags, outstanding bursts and the counters return to reset, but not the stream sequence.
             The core side of both crossing FIFOs raises a clear. On the net side the framer ends a
             page it has begun with one beat carrying strm_last and strm_error, then empties staging.
             The core's copies of the START and STOP toggles follow the register side while the core
             is in reset.
cfg_rst_n    The registers, events and interrupt enables return to reset. The core's toggle copies
             follow the register side during the reset, and no edge is seen. The pass goes on with the
             core's copy of the window, and a paused pass goes on because PAUSE returns to 0.
iommu_rst_n  The write side of the dirty-log FIFO clears and raises a clear. The core side empties, and
             the core sets LOG_LOST when it sees the reset.
net_rst_n    The framer and the read side of staging clear, and strm_valid drops. The core sees the
             reset, sets STREAM_LOST, stops the pass as with STOP and closes staging. Bursts outstanding
             at the reset are received to their last beat and discarded, and their slots complete as
             usual. Staging reopens only when no burst from before the reset is outstanding and the
             clear handshake has ended. No old beat can then land in a buffer under a new header. The
             core clears the stream sequence while it sees the stream side's clear request, the
             event that closes staging.
============ ==========================================================================================

The minimum length of each reset is 32 ns. A reset must be seen by its own
domain and by the other domains that must see it, and it must let the clear
handshake of each crossing FIFO end. An asynchronous edge reaches the output of a
two-flop synchronizer within three cycles of the receiving clock, two stages
and up to one cycle for its phase. The slowest clock is cfg_clk, and the
slowest handshake is the dirty-log FIFO's, between iommu_clk and core_clk.
Each step takes its worst case over the four resets, and one figure serves
all of them.

======================================================== ================================== ========
Step                                                     Cycles                             ns
======================================================== ================================== ========
own synchronizer, slowest own clock (cfg_clk)            3 x 1702 ps                        5.1
synchronizer of the slowest receiving clock (cfg_clk)    3 x 1702 ps                        5.1
clear handshake, two phases seen by iommu_clk            2 x 3 x 1250 ps                    7.5
clear handshake, two phases seen by core_clk             2 x 3 x 851 ps                     5.1
sum                                                                                         22.8
margin                                                                                      9.2
minimum reset length                                                                        32
======================================================== ================================== ========

The staging handshake, between core_clk and net_clk, takes 11.1 ns and is
covered by the same figure. The margin is about 40% of the sum.

Scheduled clock groups
----------------------

The macros' input hold of 50 ps would need about five hold buffers on each of
about 1,600 driven macro inputs (see Budgets). Two groups of macro clock pins
are therefore clocked early. Each offset is within the limit of 120 ps, and
every pin of a group must arrive within 15 ps of the group's plan at SS.

.. include:: skew_schedule.rst

With the macro clock 70 ps early, a macro input launched by a register of
the same domain meets the 50 ps hold and the 8 ps hold uncertainty with 12 ps
to spare even at zero clock-to-output. The register's clock-to-output and
those 12 ps cover the local skew between register and macro. Setup at the
macro inputs loses 70 ps. An input must arrive within 851 - 70 - 50 = 731 ps
of the launching edge, before uncertainty, which the registers next to the
pins meet with a wide margin. Read data is at the macro pins about 170 ps
after the core edge (240 - 70 ps). At the 800 ps of the speed grade the
bound is 680 ps. Hold does not change with the period, so the grade keeps
both groups at 70 ps. Its table follows.

.. include:: skew_schedule_1250.rst

The offset is built in buffers, which are about 35% faster at FF, so the
groups arrive about 25 ps less early there. Hold repair covers the macros'
inputs at FF. A further group is added only from a timing report, with its
reason, and the clock report refuses a group that has none.

Floorplan
---------

The core is 335 by 84 um. The cells and macros are estimated at 17,300 um2,
about 5,300 um2 of macros (18 macros of 8.36 by 33.6 um and one of 8.36 by
28.0 um) and about 12,000 um2 of standard cells. At 62% utilization that needs
27,900 um2, and a 4:1 outline of that area is 334 by 83.5 um. The outline is
set again from the first synthesis.

The macros stand upright in one row across the middle of the core. Their pins
are all on one side, on M4, and each staging macro turns them toward its
slice's channel. The row is 37.6 um high with
its halos, which leaves a north and a south logic band of about 23 um each
outside the halos. From west to east:

=========== =============================================================================================
x (um)      Contents
=========== =============================================================================================
0 to 35     register port, reset synchronizers, clock multiplexers, the iommu domain and the dirty-log
            FIFO at the north-west corner
35 to 75    descriptor queue, segment buffer and record macros, harvester and walker to their north
75 to 125   match array and issue pipeline over the full height, the four mark registers at the centres
            of its quadrants
125 to 330  staging, 8 slices as face-to-face macro pairs (banks 0 and 1) around a channel of about 8 um
            that holds the slice's write and read registers, the read engine north, the framer south
=========== =============================================================================================

A slice takes 25.6 um (205 um for eight): two macros of 8.36 um, the channel
of 8 um, and about 0.9 um between the backs of neighbouring slices, where the
halos overlap and no cell is placed. The channel has about 4 um of rows between
the halos. Macro halos are 2 um.

Pins are placed by edge and by the data flow:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Ports
     - Position
   * - north
     - dlog\_
     - north-west corner, x 0 to 35
   * - north
     - hfi\_ AW, W and B channels
     - above the harvester, x 35 to 75
   * - north
     - hfi\_ AR channel, and R valid, ready, ID, response and last
     - above the match array, x 75 to 125
   * - north
     - hfi_rdata
     - the 64 bits of slice s above channel s
   * - south
     - strm_data
     - the 64 bits of slice s below channel s
   * - south
     - strm_valid, strm_ready, strm_last, strm_error
     - at the middle of the stream pins
   * - west
     - csr\_, clocks, resets, scan
     - along the west edge

The north edge carries 752 pins, the south edge 516 and the west edge 150.
Signal pins are on M5 on the north and south edges and on M4 on the west
edge. The densest stretch is the north edge above the AW, W and B registers,
134 pins in 40 um, which still gives each pin six M5 tracks.

Signals route on M1 to M7. M8 and M9 carry the supply and hold the block's
supply pins.

====== ============ =======================================================================
Layer  Direction    Use
====== ============ =======================================================================
M1     vertical     cell pins, supply rails
M2     horizontal   supply rails, signals
M3     vertical     signals
M4     horizontal   signals, macro pins, west edge pins
M5     vertical     signals, north and south pins, straps across the macros' M4 supply pins
M6     horizontal   signals, supply straps, clock trunks
M7     vertical     signals, supply straps
M8     horizontal   supply straps
M9     vertical     supply straps, the block's supply pins
====== ============ =======================================================================

Each clock enters at the west edge and runs east on an M6 trunk with double
width and spacing and a BUFx16f repeater about every 110 um, which feeds local
trees. core_clk and net_clk reach the east end. The western sinks are padded
to the east end's insertion.

Spare cells
~~~~~~~~~~~

Layout revision 2 (level ``mps_r2``) carries clusters of spare cells, so that a
fix after tape-out can be made in the metal layers alone. The released levels
hold none. Every standard-cell row point lies within 20 um (Manhattan) of a
cluster. An x1 spare that drives 20 um of wire and one pin takes about 40 ps
at SS, so a fix through spares suits a path with that much slack.

The floorplan script places the clusters, after the macros and taps and
before the first global placement, and fixes them. It finds the bands, the
halos, the staging channels and the rows by query and sets the grid from the
reach:

* one small cluster at mid-length in each staging channel, since no band
  cluster reaches a channel's middle, about 18 um from either band;
* one row of clusters at mid-depth in each band. The pitch is twice the reach
  less the depth that the row must cover. That is half the band (8.2 um in
  the south band, 8.7 um in the north band), or the channel ends that the
  channel clusters miss where they lie deeper (9.5 and 9.8 um from the rows'
  centre lines), as they do here. The grid is planned for a reach of
  19.5 um, so that the offset of a placed cluster from its point costs
  nothing;
* further clusters where row points are still out of reach, in the west
  region, beside the descriptor queue and in the match array, each on the
  point that brings the most uncovered points within reach. No cluster is
  placed within 5 um of the west, north or south edge, where the port
  registers stand.

On the revision's floorplan this gives 15 clusters in the south band at a
pitch of 19.4 um, 16 in the north band at 18.2 um, 8 in the channels and 9
further ones (3 west, 1 beside the queue, 5 in the match array), 48 in all.

=================== ======= ======= =====================================================
Function            Cluster Channel Cells (base threshold)
=================== ======= ======= =====================================================
NAND2               2       1       NAND2x1
NOR2                2       2       NOR2x1
XOR2                1       1       XOR2x2
inverter            3       2       INVx1 (two), INVx2
buffer              1       1       BUFx2
AND-OR-invert 2-2   1       1       AOI22x1
OR-AND-invert 2-2   1       1       OAI22x1
scan flop           2       2       SDFHx1, the scan insertion's flop
tie high, tie low   1 each  1 each  TIEHIx1, TIELOx1
=================== ======= ======= =====================================================

The content comes from two mapping trials on the revision's synthesized
netlist (ECO 2 below, two NOR2 and two inverters, and a swap of one read-data
bit's source, two inverters and an OAI22), so that one cluster holds either
change. Cells are named ``spare_<cluster>_<function><n>``, with clusters
``s00`` to ``s14``, ``n00`` to ``n15``, ``c0`` to ``c7``, ``w0`` to ``w2``,
``q0`` and ``m0`` to ``m4``. The spares take 87 um2, which counts in the
utilization at the floorplan and in the cell count.

Every spare input is tied to its cluster's own tie-low cell, and the outputs
are open. Spares and their tie nets are dont_touch, which keeps repair off
them. The flops are not, because the tree builder must connect them. Each
flop's D is tied low, its clock pin is a sink of the tree of the domain with
most registers within the cluster's reach in release 1.2's placement, and scan
stitching takes it into a chain of that domain like any other flop. A later
change that uses a spare flop therefore edits no tree, and its logic stays
scannable. On the revision, core_clk takes the flops of 39 clusters, net_clk
those of the south band's seven eastern clusters and of the easternmost
channel, and iommu_clk those of one north-west cluster. Each domain keeps its
chain count, and its chains stay within one flop of each other (core_clk 1,000
and 1,001 flops, net_clk 823 and 824).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change on the revision is made at the data inputs of the registers that it
touches, not by rebuilding their fan-in cones, which would need functions and
room that no cluster holds. Each change names its register, the point where
the new value enters (the register's D pin, or the cone pin that reads a
replaced register) and its inputs: register outputs as they stand, and decodes
found by their truth table over the bits of an address register. The new
value at the point is synthesized from those inputs with the spares'
functions alone, spliced into the revision's netlist, and proved equal to the
synthesis of the changed RTL before any layout work (``make mapping-trials``).

ECO 2 (Interface chapter, section ECO 2) takes four spares:

======================= ============================================= ==============================
Register                New value at the point                        Gates
======================= ============================================= ==============================
PAUSE                   the cone's write-data bit 2 pin takes bit 2   one inverter and one NOR2
                        and not bit 1 of the write data
read data, bit 8        the D input ORed with the ID word's select,   one NOR2 and one inverter
                        an existing net of the read decode
======================= ============================================= ==============================

The PAUSE change stays within cfg_clk (1,702 ps). Read-data bit 8 also takes
core_clk counter registers, so it is budgeted at one core period (851 ps).

The ECO stage reads the revision's routed database, puts each gate on the
nearest unused spare of its function, measured from the pins that the gate
joins, takes the spare's inputs off its tie net and connects it, and moves
the changed pins to the new values. No cell is added, removed, moved or
resized, and fill stays as it is. Every other net is held as special wiring
while the touched nets are routed, then takes its own wiring back, so only
the touched nets change. Timing is repaired, where needed, only with spare
buffers, inverter pairs and wiring. A gate that falls out of use keeps its
place with its inputs tied and counts as a spare from then on.

Budgets
-------

Stage budget
~~~~~~~~~~~~

Each core_clk stage has about 595 ps for logic and wire at SS:

======================================================= ========
Item                                                    ps
======================================================= ========
period                                                  851
setup uncertainty                                       -26
clock-to-output of a scan flop (SDFHx1) at SS           -90
setup                                                   -35
skew                                                    -60
clock derate                                            -15
remaining                                               625
5% data derate (625 / 1.05)                             595
======================================================= ========

The speed grade's stage has 800 - 26 - 90 - 35 - 60 - 15 = 574 ps, or about
547 ps after the data derate, 48 ps less than the block's.

A repeated wire on M5 to M7 is estimated at about 1 ps per um at SS, to be
measured on the first placement. Core paths are planned to cross at most a
third of the block in one cycle (about 110 um), which leaves about 485 ps for
logic. Two kinds of path go further and carry little logic: the AtomicSwap OR
tree across the eight slices (up to about 200 um and three levels of OR) and
the counter reads into the register port (up to about 300 um and a read
multiplexer). Each fits the stage budget by the wire estimate.

The slot count sets the comparator fan-out: the 40 bits of a page go to 64
slots twice, once for marks and once for issue. Each mark register drives
only the 16 slots of its quadrant.

Clock insertion
~~~~~~~~~~~~~~~

The neighbours' trees set the insertion limit of 380 ps at SS, scheduled
offsets aside. Insertion is budgeted to the east end:

======================================================= ========
Item                                                    ps
======================================================= ========
clock pin driver and scan multiplexer                   70
M6 trunk, about 330 um with three repeaters             135
local tree                                              110
clock gate                                              35
east end                                                350
margin                                                  30
======================================================= ========

Skew within a domain is at most 60 ps outside the scheduled groups. The port
registers of each interface lie within 30 ps of their domain's mean arrival,
inside sign-off's window of 5% of the period (42.5 ps for core_clk).

Port paths
~~~~~~~~~~

The port budgets are given in the Integration notes under Port timing. Inside
the block an input on core_clk has 851 - 340 - 26 - 35 = 450 ps, or about
430 ps after the data derate, for its path to the pin register. The speed
grade keeps the budgets in picoseconds, so its core inputs have
800 - 340 - 26 - 35 = 399 ps (about 380 ps after the derate), and a ``csr_``
input has 1600 - 935 - 50 - 35 = 580 ps against the block's 682 ps.

strm_ready drives the load enables of 515 output register bits (512 data
bits, valid, last and error). It has 1000 - 450 - 30 - 35 = 485 ps, about
460 ps after the derate. It enters at the middle of the stream pins, about
105 um from either end. A buffer tree of five levels with 105 ps of wire
is estimated at under 300 ps. hfi_arready drives 53 register bits,
hfi_awready 58 and hfi_wready 65, each placed next to its pins, within the
430 ps of a core input.

Each R data pin register drives one staging write register in its own slice,
about 40 um away. The 512 staging write registers drive 1,024 macro data
pins, two for each bit, and the inputs of the OR tree.

Staging throughput
~~~~~~~~~~~~~~~~~~

The framer sends a page in 65 net_clk cycles (65 ns), the header included.
When it frees a buffer the other three buffers hold 195 ns of stream, and the
page that will fill the freed buffer is needed 195 ns later. The read for it
is issued when the core sees the free buffer, its data returns after the host
read latency, and its 64 beats take 64 x 851 ps = 54.5 ns. The two pointer
crossings, the AR issue and the framer's read take about 10 ns. The block
therefore keeps the stream busy for a host read latency up to about
195 - 55 - 10 = 130 ns. The workload runs at 100 ns. At the speed grade's
800 ps the 64 beats take 51.2 ns, and the bound rises to about 134 ns.

The other stages have wide margins against one page every 65 ns. The issue
pipeline takes a descriptor every five core cycles (4.3 ns). Sixteen
AtomicSwaps in flight harvest up to 1,024 pages for each host round trip.

The dirty-log FIFO has 8 entries. A full round trip of its pointers takes at
most three iommu_clk and three core_clk cycles (6.3 ns, about five iommu_clk
cycles), and the core drains faster than the IOMMU can offer. dlog_ready
therefore stays high at the full offered rate.

Static IR drop
~~~~~~~~~~~~~~

The target is 3% per rail at SS (0.63 V, 100 C), with 1.5 mW in each macro,
19 macros or 28.5 mW in all. At constant power the current grows as 1/V and
the drop as a share of the supply as 1/V^2, so the same grid reads
(0.70 / 0.63)^2 = 1.23 times its typical-corner share at SS. The grid is
therefore designed to 3% / 1.23 = 2.4% at typical, and the drop is judged at SS.

The speed grade takes 1.6 mW in each macro (1.5 mW scaled by 1250 / 1175,
30.4 mW in all), and its drop is also judged at SS.

Sign-off adds the 1.5 mW of each macro to the power that the macro's Liberty
view already gives (about 6 mW on the workload), so it analyzes 144 mW in the
macros out of 168 mW for the block. The macros then set the drop, and the
grid is sized for that larger current. M7, M8 and M9 carry a VDD and VSS pair
every 5.4 um (0.544 um straps on M7, 1.6 um on M8 and M9), and M5 straps every
2.16 um over each macro take its current from the horizontal M4 supply pins.
The block is assumed to be fed from one row of bumps across its middle, each
rail's bumps 43.2 um apart, each with a 16 um pad over the M9 straps of its
rail.

Hold buffers
~~~~~~~~~~~~

Each macro has 144 inputs (142 on the 64-word macro). With the write masks of
18 macros tied high, the block drives about 1,600 of them. Without the early
clock groups each would need about five hold buffers for the 50 ps macro hold,
about 8,000 buffers of about 0.07 um2, or 580 um2. That is nearly 5% of the
12,000 um2 of standard cells, against a budget of 7% (840 um2) that must also
cover the scan chains' hold repairs. The -70 ps groups remove that demand and
leave the budget to the scan chains and the port paths.

Verification
------------

The testbench has twelve runs, one for each test, each at the core period of
its level (851 ps for the block and ECO 1, 800 ps for the speed grade). A run
passes when the reference model and the protocol checkers agree with the
block at the ports and every case that the test requires has been reached.

Every required case is reached by a directed stimulus or by the construction
of the test, never only by a random draw, so that it holds at every core
period and every seed. Random draws follow for variety. The host fabric model
counts its response delays in core_clk cycles of the run's own clock, and it
can be given a list of AtomicSwap pairs with exact R-to-B gaps and error
kinds, which are sent ahead of all other traffic. The errors test uses it to
meet every gap from -6 to +6 core cycles once, with errors on R, on B and on
both at the gaps of 0 and +3 cycles. Each test counts its required cases at
the ports, prints each count, and fails when a count stays at zero.

Protocol models
---------------

Three Murphi models check the protocol at the smallest sizes at which
requests collide, and are described with their sizes, results and omissions
in the Protocol models chapter. page_lifecycle follows a page from its bitmap
bit to the receiver, slot_pipeline follows the slot tracker cycle by cycle,
and segment_buffer follows the harvester and walker around the segment buffer.
Each design rule that they forced is stated in this specification, and each
rule switched off gives a counterexample that the bench turns into a test.
The rules that the models added to the plan are these:

- The IOMMU sets a logged page's bitmap bit no earlier than the write is
  visible to the block's reads (Integration notes, Guest writes).
- A requeued copy uses the record written at its claim, so its header carries
  the claim's generation even when a later pass's duplicate caused the
  requeue. The receiver orders copies by sequence.
- Marks are ignored on a requeued copy and duplicates are not, so a duplicate
  can requeue a requeued copy once more in each pass.
- Every hit decision uses the slot state at the start of the cycle.
- A half is walked only after all its reserved words have landed, and released
  only after its last clear has been written.

Implementation decisions
------------------------

The RTL fixes the following details, which the plan leaves open. The bench
and the reference model follow them.

Slot tracker
~~~~~~~~~~~~

- descriptor_ready is low only when 64 descriptors are held, counting the one
  in the write register. A descriptor pushed in cycle c reaches I4 in cycle
  c + 6 at the earliest, and the next descriptor enters I0 in the cycle in
  which the one ahead leaves I4.
- At I4 a hit is taken only if its slot is not FREE in the I4 cycle itself.
  A miss held at I4 for want of a free slot is not compared again, because
  only I4 claims. The claim takes the lowest slot that was FREE in the
  previous cycle.
- Completions are registered at the input and act one cycle after they are
  presented. The same-cycle rules refer to that cycle. A requeue pushes the
  read queue one cycle after its completion acts, and a claim in that cycle
  waits one cycle.
- fetch_ready is registered, so a slot enters READ one cycle after the read
  handshake. A mark or duplicate in the handshake cycle or the next is
  ignored as a hit in WAIT. This is safe because it stands for a host write
  older than the read request.
- fetch_valid rises 4 cycles after a claim into an empty read queue and 3
  cycles after the previous handshake at the earliest. The record is written
  one cycle after the claim and read one edge later at the earliest.
- The host frame is formed at I3 from the pass's copy of GUEST_BASE.
- A quadrant holds SLOTS/4 slots, rounded up, and the last one holds the
  rest. The I1 capture is kept as four quadrant copies beside the mark
  registers.
- MARKS counts at the pop. MARK_HITS counts every mark that hits a slot in
  READ without its requeued-copy bit, including a slot already redirtied or
  completing in the same cycle. DUPLICATE_HITS counts every hit taken at I4.
  REQUEUES counts every requeue.

Read engine and staging
~~~~~~~~~~~~~~~~~~~~~~~

- The read engine copies the fetch fields when it first offers the request,
  and the slot tracker holds them until the handshake. Buffer reservation,
  the header entry, the sequence step and PAGES_READ follow one cycle after
  the handshake. The sequence carried is the value before the step, 0 for
  the first read taken after a stream reset's clear. At most one read is
  issued in three core cycles.
- A burst ends on its 64th beat of ID 0, counted. An hfi_rlast that disagrees
  with the count marks the page in error, as a response other than OKAY
  does. A beat of ID 0 with no burst outstanding, and any beat of IDs 1 to 15,
  is ignored, and hfi_rlast is ignored on swap beats. A swap word reaches the
  harvester three core cycles after its beat is registered at the pins.
- The commit, the completion and the read-error event follow the last
  beat's macro write by one cycle. READ_ERRORS also counts a burst with an
  error that a stream reset discards.
- STREAM_LOST is set once when the core, out of reset, sees a new clear
  request from the stream side. A request still pending when a core reset
  ends does not set it, so power-up and overlapping resets leave it clear.
- The read path from the framer's read request to the output register takes
  four net_clk cycles, with a four-entry skid buffer run on credits. 65
  cycles a page hold for host read latencies up to 128 ns with no swap traffic
  and hfi_arready always high, and up to 116 ns with one beat in ten a swap
  word and hfi_arready high three cycles in four.

Stream
~~~~~~

- A page has begun once its header is in the output register. At a core
  reset the beat on offer is kept until taken, the beats not yet offered are
  dropped, and one all-zero beat with strm_last and strm_error follows,
  unless the beat on offer was already the page's last. A second core reset
  before that beat is offered issues it again. The framer clears its output
  register's release flag at the start of the reset, so the kept beat frees
  no buffer. The ended page is not counted, and neither is a page whose last
  beat is kept across a core reset, even when that beat is taken after the
  reset ends.
- strm_last and strm_error are low whenever strm_valid is low. The buffer is
  released one net_clk cycle after its last beat is taken.

Register block
~~~~~~~~~~~~~~

- csr_awready and csr_wready rise together one cfg_clk cycle after both
  valids are seen with no write in progress. The write acts on the edge at
  which csr_bvalid rises, and the next write is taken after the B handshake.
  csr_arready rises one cycle after csr_arvalid, and csr_rvalid rises with
  the data at the cfg_clk edge after the handshake, as csr_bvalid does. A
  counter is sampled at the core edge between the handshake edge and that
  one.
- CONTROL acts only when csr_wstrb[0] is set. Offsets 0x014 to 0x01C and
  0x068 upwards answer SLVERR. csr_irq follows EVENTS and IRQ_ENABLE one
  cfg_clk cycle later.
- Each core event is held in a core register until the register side has
  recorded it, and the register side answers with a toggle. FABRIC_ERROR is
  set by a swap error or a read error. An event during a register reset is
  recorded after it. A core reset drops events not yet recorded, at most two
  core cycles old, and repeats of one event within three core cycles may be
  recorded once.
- CORE_RESET_SEEN is set in every core cycle in which the synchronized core
  reset is high, and a core reset never clears it. It therefore reads 1 after
  power-up, and software clears it during initialization.

Harvester and walker
~~~~~~~~~~~~~~~~~~~~

- No AtomicSwap offer starts after the cfg_clk edge at which a PAUSE or STOP
  write acts. An offer already made is held to its handshakes.
  A request waiting inside stays there while paused, and STOP or a stream
  loss cancels it and frees its tag.
- A stream loss acts exactly as STOP, so landed words are still walked.
- START and STOP in one write stop the pass and leave the new start pending.
  A pass cannot start while the register reset is active. A start pending
  across a register reset starts afterwards with the register values then
  current.
- A window of zero words holds PASS_ACTIVE for one core cycle and then sets
  PASS_DONE.
- At most one AtomicSwap is issued in two core cycles, with the lowest free
  tag. A half still filling is not handed over while PAUSE is 1, and a pass
  stopped while paused ends only after PAUSE returns to 0, unless every landed
  word is zero.
- The old word is written when its R beat arrives. A B error after a good R
  writes the word again as all ones, in a cycle with no R write.
  WORDS_HARVESTED and SWAP_ERRORS can each step by 2 in one cycle.
- R or B with an ID that is not outstanding or already answered is ignored,
  and so is B with hfi_bid[4] low.
- PAUSE stops new descriptors at once. A descriptor already offered when PAUSE
  rises is still written, so at most one is written while PAUSE is 1.
- The walker makes one one-bit clear for each descriptor, at its handshake,
  through a four-entry queue that yields to landing words. A new descriptor is
  taken only while the queue holds two entries or fewer.

Dirty-log FIFO
~~~~~~~~~~~~~~

- dlog_ready falls one iommu_clk edge after the synchronized reset rises, and
  a mark taken in that cycle is kept. Every registered ready and valid output
  has the same one-cycle lag.
- LOG_LOST is set once when the core, out of reset, sees an iommu clear
  needed. An iommu reset whose request arrives during a core reset does not
  set it, because CORE_RESET_SEEN covers that case. With all resets together,
  power-up included, LOG_LOST stays clear.
- Marks written before an iommu reset may still be read until the core sees
  the reset.
