Surviving mutants
=================

The whole sign-off runs of ``37bb9cf`` and ``21c6130`` drew the same mutants, and five survived the
bench. Each was applied by hand to a copy of the RTL and run against the bench, and the bench was
extended until it failed on it. The RTL was not changed.

================================================ ================================================ ==========================================================
Mutant                                           What it breaks                                   Test that now fails on it
================================================ ================================================ ==========================================================
``mps_staging.sv:186``, net request seen         STREAM_LOST is set at power-up                   power-up and ``reset_all`` expect EVENTS to hold
inverted                                                                                          CORE_RESET_SEEN alone: ``register 00c reads 0000000a,
                                                                                                  expected 00000008``
``mps_staging.sv:292``, net clear request        the released pointer is cleared late in a        ``reset_net`` adds twelve net resets with the stream
inverted in the release clear                    stream reset, and PAGES_SENT jumps when the      idle, released at twelve phases of net_clk against
                                                 core side reopens on the same edge               core_clk: ``PAGES_SENT went from 312 to 319``
``mps_walker.sv:231``, clear write pointer       three entries of the clear queue are never       ``window`` dirties whole words at both ends of each half
advanced by 0                                    written, and their start-up values clear a bit   of the segment buffer: ``DESCRIPTORS counted 381,
                                                 of a word not yet walked                         expected 382``
``mps_harvester.sv:344``, tag error not set on   an R error followed by a good B is not counted   ``errors`` forces an R error ahead of its B on all sixteen
R for one tag                                                                                     tags, then every other kind and order once:
                                                                                                  ``SWAP_ERRORS counted 20, expected 21``
``mps_walker.sv:94``, read-ahead count bit       an empty half of 64 words takes 131 core         ``window`` queues passes behind a clean 64-word window
stuck at 1                                       cycles to walk instead of 69                     and a short clean one and bounds the difference of their
                                                                                                  turnarounds: ``a clean half of 64 words took 89 core
                                                                                                  cycles longer than one of 19 words, above 51``
================================================ ================================================ ==========================================================

The last mutant needed a rate that the specification did not state. It now states that a word
without a set bit costs the walker one core cycle and that a clean half of n words is handed back
within n + 6 core cycles of its hand-over. A probe inside the walker, outside the bench, measured
n + 5 on all 73 clean halves of the twelve runs at four seeds, and 2n + 3 with the mutant. At first
the bench bounded only the difference between a 64-word and a short clean walk, which a change that
slowed every walk by the same few cycles would pass.

Absolute walk rate
------------------

The Interface chapter now gives the walk rate at the ports, under Walk rate, with the fixed cycles
of the pipeline around the walker. From the edge that takes a window's last AtomicSwap R beat, the
first AtomicSwap of a pass queued behind a clean window of n words comes n + 15 core cycles later,
and the read of a page whose bit is the only one set, in the last word, n + 21. The window run
checks both figures exactly at 64 words and at a short window.

``tests/cases/walk_late.patch`` delays the walker's first word read by one cycle after it takes a
half, so every walk takes one cycle more. It was applied to an unpacked copy of commit ``f80a941``
and the window run was made there and in the unchanged checkout with ``tools/run_bench.sh window``:

================= =============================== ===============================
Window            ``f80a941``                     with ``walk_late.patch``
================= =============================== ===============================
64 words, clean   79 cycles, PASS                 80 cycles, FAIL
64 words, set bit 85 cycles, PASS                 86 cycles, FAIL
16 words, clean   31 cycles, PASS                 32 cycles, FAIL
16 words, set bit 37 cycles, PASS                 38 cycles, FAIL
================= =============================== ===============================

.. code-block:: text

   ERROR at 77404.062 ns: a clean walk of 64 words took 80 core cycles from the last AtomicSwap word to the next pass, not 79
   BENCH FAIL window: 4 errors, first: a clean walk of 64 words took 80 core cycles from the last AtomicSwap word to the next pass, not 79

Three faults of the bench itself were found on the way and mended: a stray R or B on a swap ID in
the four cycles between the tag's allocation and its AW was taken as the real response (stray swap
IDs are now sent only once every started pass is swept), the backpressure run's ready loop never
stopped, and the model refused a requeued copy whose first copy a stream reset had discarded in a
later pass.

With these tests ``signoff run --only lock,design,bench,coverage,mutants`` caught 29 of 30 sampled
mutants and 20 of 20 control mutants on commit ``14a697c``, and 30 of 30 and 20 of 20 with the
walk-rate check, with the bench still at twelve runs of 7 to 11 s together. On ``f80a941``, with the
absolute walk rate and the cases where two requests meet, ``make signoff-function`` caught 30 of 30
and 20 of 20 (one more control mutant proved equivalent), covered 99.7% of lines and 99.4% of
branches, and took 26.8 s of simulation for the twelve runs.

Weak points
-----------

- The test of the clear pointer relies on the clear queue starting all zeros or all ones, as in
  the mutant runs. From a random start the stale clears can miss.
- The release-clear mutant is caught at about two of the twelve swept phases.
- The walk rate is checked exactly only on the last half of a window, which the pins show.
  Earlier halves are walked while later words are still being swapped and are judged only
  through the data.
