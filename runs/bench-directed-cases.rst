Directed cases of the bench
===========================

The errors test's close-pair phase requires an AtomicSwap whose R and B responses are taken in one
core cycle (gap 0) and one whose B is taken exactly three core cycles after its R (gap +3), where
both land in one cycle inside the block. The host fabric model of release 1.3 drew each gap at
random from 0 to 6 times a fixed 0.851 ns, whatever period the run had. At 800 ps (level
``mps_1250``) the draws never gave +3, and at 851 ps under the simulator's default seed they never
gave it either, so the test failed on a case that it reached only by chance.

Fix
---

The host fabric model now measures core_clk at its pins and schedules every response in core cycles
of the run's own clock. Latencies set by the tests in nanoseconds are turned into whole cycles when
a request is taken. A swap can be given a directed gap: its first response goes out when no other
directed pair is open, and its second one is driven so that the handshakes at the pins are exactly
that many cycles apart (B first for a negative gap). A directed response is placed ahead of page
read beats and of every other swap's response, and is never held back by the idle percentages. The
block keeps ``hfi_rready`` and ``hfi_bready`` high out of reset, so the gap at the pins is the gap
that was scheduled.

The close-pair phase now gives the fabric a directed list before the pass starts: every gap from -6
to +6 once with clean responses, then an error on R, on B and on both at gaps 0 and +3. The
remaining 29 words of the 48-word window take random gaps of 0 to 6 cycles in random order with 10%
errors, as before. An errored swap lands its word as all ones, which adds 64 pages, so the phase now
waits up to 100 us for its pass and 60 us for the drain. The required-case check is kept and now
counts only directed swaps at the pins, and the phase also fails if any directed gap or any error
kind at gaps 0 and +3 is missing, or if a directed entry was never issued.

The tests print one line per required case with its count (for example
``CASE errors close_pair_gap_3 4``).

Marks at the read request
-------------------------

The second pass of the marks test writes each page as its read request is offered, so that the mark
reaches the slot either while the request still waits for ``hfi_arready`` (WAIT) or after it was
taken (READ). With ``hfi_arready`` drawn high in 10% of cycles, the draw alone decided which of the
two each mark met, and the test judged the case only by how much MARK_HITS grew.

The host fabric model now takes a list of directed holds (``directed_hold``) for the coming read
requests in turn. A hold of 0 keeps ``hfi_arready`` high, so that the request is taken in the cycle
it is offered, and a hold of N keeps it low for N core cycles of the offer before raising it. Once
the list is empty the draw applies again. The model keeps each directed request with its hold.

The test now directs the first 16 requests of the pass, taken at once and held for 160 core cycles
in turn, and the other 48 see the 10% draw as before. Each directed request is judged at the pins.
It counts as READ when its mark's handshake on ``dlog_valid`` and ``dlog_ready`` comes after the
request's handshake, and as WAIT when the mark's handshake comes at least the model's mark latency
(30 ns) before it. A directed request that meets its mark in neither way fails the test, and so
does an entry that was never used. The ``CASE marks`` lines now give the directed counts, and the
required-case check fails when either stays at zero. MARK_HITS must also grow by at least the
directed READ count and leave room for the directed WAIT count. The old check on MARK_HITS over all
64 marks is kept.

Required cases
--------------

.. list-table:: Required cases and how they are reached
   :header-rows: 1
   :widths: 14 30 56

   * - Test
     - Case
     - Reached
   * - workload
     - ``write_meets_counting``
     - By construction: 80 writes to counters while every page of the window streams
   * - marks
     - ``mark_at_read_in_read``, ``mark_at_read_in_wait``
     - Directed: eight read requests taken as offered and eight held for 160 core cycles, judged
       at the pins, and the other 48 drawn at 10%
   * - errors
     - ``spurious_response``
     - Directed: four stray responses forced when a channel is idle, and 3% drawn
   * - errors
     - ``r_error_first_tags``, ``page_read_error``
     - Directed: forced errors on each of the 16 tags and on two page reads
   * - errors
     - ``close_pair_gap_0``, ``close_pair_gap_3`` and each error kind at both gaps
     - Directed
   * - errors
     - ``clear_after_error_kept``, ``clear_after_error_cleared``
     - By construction: 24 writes stepped by 1.7 ns across the error's landing
   * - pause_stop
     - ``landed_while_paused_*``
     - By construction: PAUSE as the last swap is taken, with 300 to 500 ns of swap latency
   * - pause_stop
     - ``stop_cancels_queued``, ``stop_cuts_queued``
     - By construction: 24 writes stepped by 0.85 ns across the start of the queued pass
   * - window
     - ``queued_takes_old_words``, ``queued_takes_new_words``
     - By construction: the same sweep with WINDOW_WORDS

The core and net reset tests and the ECO cases of the idle-state file were not changed and print no
case lines.

Runs
----

Each level's bench was run by sign-off (``--only lock,design,bench``, seed 1) and by the simulator
at its default seed, at the level's own period. All 36 simulator runs and the three sign-off bench
checks passed. Once the marks test was directed, its simulator run at each level and the three
sign-off bench checks were made again, and all passed. The sign-off columns below come from these
later checks, as do the simulator columns of the marks rows. The others are from the 36 earlier
runs, whose tests the change leaves alone (S: simulator at its default seed, O: sign-off). As a
check of the check, a run with all 16 directed requests taken at once failed on its zero WAIT count,
as it must.

.. list-table:: Cases reached per level and seed
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Case
     - mps S
     - mps O
     - eco1 S
     - eco1 O
     - 1250 S
     - 1250 O
   * - ``errors spurious_response``
     - 3687
     - 3716
     - 3656
     - 3716
     - 4067
     - 4066
   * - ``errors r_error_first_tags``
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
   * - ``errors page_read_error``
     - 132
     - 156
     - 143
     - 156
     - 149
     - 139
   * - ``errors close_pair_gap_0``
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
   * - ``errors close_pair_gap_0_r_error``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``errors close_pair_gap_0_b_error``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``errors close_pair_gap_0_both_error``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``errors close_pair_gap_3``
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
   * - ``errors close_pair_gap_3_r_error``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``errors close_pair_gap_3_b_error``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``errors close_pair_gap_3_both_error``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``errors clear_after_error_kept``
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
   * - ``errors clear_after_error_cleared``
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
   * - ``marks mark_at_read_in_read``
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
   * - ``marks mark_at_read_in_wait``
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
   * - ``pause_stop landed_while_paused_end_dirty``
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
   * - ``pause_stop landed_while_paused_end_clean``
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
   * - ``pause_stop landed_while_paused_stop_dirty``
     - 14
     - 13
     - 13
     - 13
     - 13
     - 15
   * - ``pause_stop landed_while_paused_stop_clean``
     - 13
     - 13
     - 13
     - 13
     - 13
     - 14
   * - ``pause_stop stop_cancels_queued``
     - 11
     - 11
     - 11
     - 11
     - 12
     - 12
   * - ``pause_stop stop_cuts_queued``
     - 6
     - 6
     - 6
     - 6
     - 5
     - 5
   * - ``window queued_takes_old_words``
     - 15
     - 15
     - 16
     - 15
     - 14
     - 15
   * - ``window queued_takes_new_words``
     - 9
     - 9
     - 8
     - 9
     - 10
     - 9
   * - ``workload write_meets_counting``
     - 12
     - 12
     - 17
     - 12
     - 12
     - 14

.. list-table:: Twelve runs of the sign-off bench
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Core period
     - Twelve runs
   * - ``mps``
     - 851 ps
     - 12.8 s
   * - ``mps_eco1``
     - 851 ps
     - 18.6 s
   * - ``mps_1250``
     - 800 ps
     - 17.6 s

The times are the simulator's wall time of each run, summed over the twelve runs of each level, in
the sign-off checks made after the marks change. All three stay under 40 s. The bench check as a
whole, with its compile, took 112 s, 200 s and 173 s. Before the change the twelve runs took
10.1 s, 13.4 s and 12.8 s, and the whole check 96 s, 177 s and 162 s. The cause of the rise was not
looked into.

The ECO's own cases were run with the patched bench on the released RTL
(``make eco1-bench-unpatched``), and each of its 25 cases failed there as it must.

Old and new errors test
-----------------------

The release 1.3 bench (commit ``60e2dba``) was run with its errors test on the released RTL.

.. list-table:: Errors test, old and new bench
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Result
     - Swaps by gap, -7 to 7 cycles
   * - Old bench, 851 ps, default seed
     - FAIL
     - 1 1 5 2 1 2 2 18 4 4 0 2 1 4 1
   * - Old bench, 800 ps, default seed
     - FAIL
     - 2 3 2 1 0 3 3 16 5 3 0 3 0 2 3
   * - New bench, 851 ps, default seed
     - PASS
     - 4 2 2 3 3 2 2 13 3 3 5 4 1 1 0
   * - New bench, 800 ps (``mps_1250``), default seed
     - PASS
     - 1 3 2 4 1 5 2 13 2 2 4 2 5 1 1

Both old runs missed gap +3 (the eleventh figure) and reached gap 0. The old runs failed with::

   BENCH FAIL errors: 1 errors, first: no swap had its R and B in one cycle, or its B three cycles after its R, where both land in one cycle

The row for the errors test of level ``mps_1250`` was removed from the sign-off's pending list. The
rows for the same test under gate simulation, coverage and mutants at that level were left, since
those checks were not run.

Changes to the bench
--------------------

.. list-table:: Changes to tb/ against release 1.3
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Host fabric model: core period measured at the pins, latencies and gaps in core cycles
     - A fixed 0.851 ns period gave wrong gaps at any other period
   * - Host fabric model: directed close pairs (``direct_pair``), issued one at a time and ahead
       of page beats and other swaps' responses
     - The required gaps must be reached on every run, exactly at the pins
   * - Host fabric model: directed gap and error counts, ``clear_gap_counts``
     - The required-case check counts directed swaps only
   * - Host fabric model: ``forced_spurious``
     - Stray responses were only drawn at 3%
   * - Errors test: directed list of 19 pairs, longer time-outs, checks for every directed gap and
       error kind
     - Directed cases, and the extra pages of errored swaps
   * - Every test: ``CASE`` lines through ``report_case``
     - Table of cases reached per run
   * - Host fabric model: directed holds of ``hfi_arready`` (``directed_hold``), with each directed
       request and its hold kept
     - The marks test must meet the slot in WAIT and in READ on every run
   * - Marks test: 16 directed read requests judged at the pins, with checks that each met its
       mark as directed and that MARK_HITS agrees
     - The required case was reached only through the 10% draw

Marks test, directed counts
---------------------------

.. list-table:: Directed marks at the read request, and MARK_HITS of the 64 marks
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - READ
     - WAIT
     - MARK_HITS
   * - ``mps`` S
     - 8
     - 8
     - 38
   * - ``mps`` O
     - 8
     - 8
     - 38
   * - ``mps_eco1`` S
     - 8
     - 8
     - 33
   * - ``mps_eco1`` O
     - 8
     - 8
     - 33
   * - ``mps_1250`` S
     - 8
     - 8
     - 35
   * - ``mps_1250`` O
     - 8
     - 8
     - 33

Not checked
-----------

After the marks change, the simulator runs of the other eleven tests and the run of the patched
bench on the released RTL (``make eco1-bench-unpatched``) were not made again. The ECO 1 bench patch
was made again, since its hunks in the marks test touched the changed lines, and the patched copy
was checked to hold the same ECO content as before.
