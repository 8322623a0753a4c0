Bench: reset windows at the last beat
=====================================

The Interface chapter gave two order-free reset windows that no bench case
exercised. The first was the core reset that meets the drain of a pass's last
page, where DRAINED may or may not be set. It was defined from the internal rise
of IDLE, which the pins do not show. The second was the stream reset that meets
a page's last beat, where PAGES_SENT may or may not count the page. Both are now
stated at the pins in the chapter, under Core reset at the end of a drain and
Stream reset at a last beat, and the bench sweeps each across its window.

Bounds
------

Both windows are counted from the net_clk edge that takes the last beat, to the
fall of the reset input. Cycle 0 lies between that edge and the next rising
edge of the counting clock.

================ ============= ================== ================= ===================
Reset            Counted in    Outcome required   Outcome required  Free
================ ============= ================== ================= ===================
core_rst_n       core_clk      DRAINED clear,     DRAINED set,      cycles 2 to 5
                               cycles 0 and 1     cycle 6 or later
net_rst_n        net_clk       page not counted,  page counted,     cycle -2
                               cycle -3           cycle -1 or later
================ ============= ================== ================= ===================

For the core reset, the buffer release is registered at the net_clk edge after
the beat and reaches core_clk through a two-flop synchronizer, so IDLE rises at
the fourth or fifth core_clk edge after the beat (a net_clk cycle lies between
one and two core_clk cycles), or at the sixth when the synchronizer resolves
late. cfg_clk records DRAINED from the second core_clk edge after that rise.
The core reset clears the held event at the third core_clk edge after the fall,
or at the fourth when a fall close to an edge is taken late. Two core_clk edges
always hold one cfg_clk edge, because cfg_clk runs at half the core rate. The
same bounds therefore hold at 851 ps and at 800 ps.

For the stream reset, a beat taken at the third net_clk edge after the fall is
not released, because the reset is in effect there. A beat at the second edge
moves the release pointer at the same edge as the clear request, and the two
cross to core_clk through equal synchronizers. A beat at the first edge or
earlier is at least one net_clk cycle ahead, which is more than a core_clk
cycle, so it is counted even with a late synchronizer.

Bench cases
-----------

================================== ==================================================
Change                             Reason
================================== ==================================================
``tb/mps_tb_tests.svh``,           One-page passes with the fall of net_rst_n aimed
test_reset_net                     at net_clk cycles -4 to 1 after the last beat,
                                   three trials each. The beat's edge is found at the
                                   pins, the cycle is taken from the actual fall, and
                                   every cycle must be reached. This is released
                                   behaviour, so the case is in the base bench.
``eco/tb.patch``,                  New case core_reset_drain_window: one-page passes
``tb/mps_tb_idle.svh``             with the last beat held on offer and released at a
                                   random net_clk edge, and the fall of core_rst_n
                                   placed in the middle of core_clk cycle 0 to 7
                                   after the beat, three trials each. EVENTS must show
                                   CORE_RESET_SEEN and nothing else but DRAINED.
``eco/tb.patch``,                  test_reset_core calls the new case after
``tb/mps_tb_tests.svh``            core_reset_start.
``eco/tb.patch``                   Regenerated against the new base bench. The other
                                   hunks are unchanged, and the patched copy equals
                                   the ECO bench.
The list of ECO cases              reset_core:core_reset_drain_window added to the
                                   cases that must fail on the released RTL, in
                                   the script of make eco1-bench-unpatched.
================================== ==================================================

Results
-------

Sign-off ran ``--only lock,design,bench`` at each level, and the simulator ran
reset_core and reset_net at its default seed. The two draw different clock
phases, so their counts differ in the free cycles. Each column gives the trials
in which DRAINED was set, or the page counted, against the trials in all.

============================== ======= ======= ======= ======= ======= ======= ======= =======
Core reset, core_clk cycle     0       1       2       3       4       5       6       7
============================== ======= ======= ======= ======= ======= ======= ======= =======
mps_eco1 (851 ps), sign-off    0 of 3  0 of 3  0 of 3  0 of 3  3 of 3  3 of 3  3 of 3  3 of 3
mps_eco1 (851 ps), simulator   0 of 3  0 of 3  0 of 3  3 of 3  3 of 3  3 of 3  3 of 3  3 of 3
mps_1250 (800 ps), sign-off    0 of 3  0 of 3  0 of 3  2 of 3  2 of 3  3 of 3  3 of 3  3 of 3
mps_1250 (800 ps), simulator   0 of 3  0 of 3  0 of 3  2 of 3  2 of 3  3 of 3  3 of 3  3 of 3
============================== ======= ======= ======= ======= ======= ======= ======= =======

=============================== ======= ======= ======= ======= ======= =======
Stream reset, net_clk cycle     -4      -3      -2      -1      0       1
=============================== ======= ======= ======= ======= ======= =======
every level, both simulators    0 of 3  0 of 3  3 of 3  3 of 3  3 of 3  3 of 3
=============================== ======= ======= ======= ======= ======= =======

At cycle -4 no last beat was taken, as expected, because strm_valid has fallen.
The simulation has no metastability, so the free cycles show only the outcome
that the clock phases select. The RTL never set DRAINED below cycle 3 nor left
it clear above cycle 4, and always counted a page whose last beat came at the
second edge after the fall.

============ ================= ================= ========================
Level        Bench before (s)  Bench after (s)   Verdict of bench after
============ ================= ================= ========================
mps          9.0               9.8               pass, 19 of 19
mps_eco1     11.1              11.8              pass, 19 of 19
mps_1250     10.6              11.1              open, 18 of 19
============ ================= ================= ========================

The times are sign-off's rtl_simulation_s for the twelve runs of each level,
against the limit of 40 s. The figures before are from the sources of the
release 1.3 commit, run with ``--only design,bench``. The one open item at
mps_1250 is the errors test at 800 ps, which is on the pending list and failed
the same way before the change:

.. code-block:: text

   OPEN  bench        18 of 19 items passed, 159 s
           fail run/test=errors: BENCH FAIL errors: 1 errors, first: no swap had its R and B
           in one cycle, or its B three cycles after its R, where both land in one cycle

``make eco1-bench-unpatched`` exited 0, with every listed case failing on the
released RTL, the new one included:

.. code-block:: text

   PASS reset_core/core_reset_drain_window fails on the released RTL: DRAINED clear after a
     core reset in core_clk cycle 6 after the last beat

Not checked
-----------

The free cycles were reached at both levels, but the simulation cannot show a
synchronizer that resolves late, so the outer bounds for that case (cycle 1 and
cycle 6 for the core reset, cycle -1 for the stream reset) rest on the
derivation alone. The bounds were not checked on the netlists.
