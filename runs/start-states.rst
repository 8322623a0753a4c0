Bench from all ones and random start states
===========================================

The block's assertions are concurrent properties in the framer, walker, harvester, slot tracker,
read engine, staging and dirty-log FIFO, each disabled while the synchronized reset of its clock
domain is not a known 0. The netlists were already simulated from three random start states and
from all ones by the sign-off's gate-level check, which sees no assertion. The RTL bench with its
assertions on had been run only from its default start.

Cause
-----

Each reset synchronizer holds two flops. From an all-ones start both read as released, so every
synchronized reset is a known 0 for the first two cycles of its clock while the rest of the state
is still all ones. The assertions therefore judged that state at the first edges, 0.216 ns on
net_clk and 0.426 ns on core_clk, although the bench held all four reset inputs low from time 0. A
random start state does the same wherever the second flop of a synchronizer starts at 1.

Fix
---

Each module with assertions now has a flag per clock domain, cleared at the start and set by the
first cycle in which that domain's synchronized reset is high. Every assertion is also disabled
while its domain's flag is clear, and later resets disable it as before. Only the assertions read
the flags, so synthesis drops them and warns once per flag that its start value is not held by
cells (commit ``29263cc``).

The sources of the parent commit ``c046734`` and of ``29263cc`` were synthesized with
``make synth BUILD=<folder>``. The two netlists are identical byte for byte (``cmp``), and both
equal the reference netlist of the parent's sources. Both synthesis logs report 48,434 cells.

Runs
----

``make start-states`` runs the bench's ``reset_all`` test four times, with every assertion on:

============ ============================ =============================
Run          Start state of the block     Simulator and bench seed
============ ============================ =============================
all-ones     all ones                     1
random-1     random, seed 1               1
random-2     random, seed 2               2
random-3     random, seed 3               3
============ ============================ =============================

The start state covers the block and its register files. The bench itself starts as written,
with all four reset inputs low at time 0. The test holds them together for the minimum length of
32 ns that the Interface chapter gives under Resets, and releases them before the first traffic.
Under traffic it then applies 72 resets of 32 ns in nine kinds: all four together, core, iommu
and net alone, core and net in both orders, iommu then core, and a short reset inside a long one
of the other domain. Eight cfg resets of 32 ns follow at eight cycle offsets from a START, and a
closing pass over every window checks the data against host memory.

Results
-------

=========== ===================================== ===================================
Run         Parent ``c046734``                    ``8800438``
=========== ===================================== ===================================
all-ones    FAIL, 12 assertions at 0.216 and      PASS (22 s)
            0.426 ns
random-1    PASS                                  PASS (26 s)
random-2    PASS                                  PASS (23 s)
random-3    FAIL, 6 assertions at 0.426 ns        PASS (21 s)
=========== ===================================== ===================================

The runs of ``8800438`` were made in a clean checkout of that commit, and those of the parent with
the same script in a clean checkout of ``c046734``. The bench printed BENCH PASS in the failing runs
of the parent too, and only the simulator's exit status and its assertion lines told of the
failures. The four runs take about a minute, two at a time.

.. code-block:: text

   PASS start-states all-ones: reset_all from all ones, bench seed 1 (22 s)
   PASS start-states random-1: reset_all from random state 1, bench seed 1 (26 s)
   PASS start-states random-2: reset_all from random state 2, bench seed 2 (23 s)
   PASS start-states random-3: reset_all from random state 3, bench seed 3 (21 s)

In the same clean checkout, ``signoff run signoff/mps.toml --only lock,design,bench,coverage``
passed design, bench and coverage, with 99.7% of lines and 99.4% of branches covered (lock does not
apply outside the working checkout, where it passed). ``signoff run signoff/mps.toml --only
mutants`` caught 30 of 30 mutants and 20 of 20 control mutants, as before the change, and drew no
mutant on the flags.

Planted fault
-------------

A copy of the checkout at ``8800438`` was given the fault in
``tests/cases/start_states_skid.patch``, which lets the framer issue one beat more than its skid
buffer holds, and the all-ones run of ``make start-states`` was made alone on it through
``tools/run_bench.sh`` (the command and the simulator's lines are kept in the Tools notes, under
Start states). The framer's ``skid_no_overflow`` assertion failed at 2,247.216 ns, after the
power-up reset and the four resets that followed it, and again at 7,466, 7,507 and 7,565 ns. The
bench printed:

.. code-block:: text

   reset at 561.508 ns for 32.000 ns: core cfg iommu net
   reset at 1249.892 ns for 32.000 ns: core
   reset at 1558.191 ns for 32.000 ns: iommu
   reset at 1866.554 ns for 32.000 ns: net
   reset at 2297.790 ns for 32.000 ns: core
   ...
   ERROR at 7468.216 ns: page 00000058c47b9b84 (stream_sequence 4) beat 43 differs from the data the host returned
   BENCH FAIL reset_all: 2 errors, first: page 00000058c47b9b84 (stream_sequence 4) beat 43 differs from the data the host returned

The assertion caught the fault about 5.2 us before the first wrong beat reached the stream
checker. ``make start-states`` on the same copy failed all four runs on that assertion,
first at 2,247 ns from all ones and from random state 1, at 2,461 ns from random state 2 and at
7,453 ns from random state 3. Without the simulator on the path it failed all four
runs with exit 127. The copy was then deleted.

Every test
----------

``make start-states`` was then widened to every bench test (commit ``85a9456``). All twelve tests
run from all ones, the eight tests without resets also from one random state each, with seeds 1,
2 and 3 in turn, and the four reset tests from random states 1, 2 and 3, which makes 32 runs. They
take about three minutes, four at a time with two threads each. All 32 passed on ``85a9456``, with
the simulator's exit status 0 in each:

==================== ===================================== ==========================
Test                 Start states                          Longest run
==================== ===================================== ==========================
workload             all ones, random 1                    8 s
marks                all ones, random 2                    23 s
duplicates           all ones, random 3                    14 s
backpressure         all ones, random 1                    8 s
errors               all ones, random 2                    81 s
pause_stop           all ones, random 3                    38 s
window               all ones, random 1                    46 s
scan_clock           all ones, random 2                    1 s
reset_core           all ones, random 1, 2 and 3           8 s
reset_net            all ones, random 1, 2 and 3           25 s
reset_cfg_iommu      all ones, random 1, 2 and 3           27 s
reset_all            all ones, random 1, 2 and 3           32 s
==================== ===================================== ==========================

Not checked
-----------

The eight tests without resets run from one random state each, not three. The start-state runs
were made in the team's simulator only and not in Verilator, in which the sign-off bench starts
from zeros.
