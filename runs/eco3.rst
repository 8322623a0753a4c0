ECO 3 on the delivered top and on the speed grade
=================================================

ECO 3 repairs two faults that a single legal core reset caused at every earlier level. A page's last
beat kept on offer across the reset and taken after it freed a page buffer of the emptied staging,
and a page sent again after the reset carried a smaller stream sequence than its earlier copy
(Interface chapter, sections Stream, Resets and ECO 3). It is made twice: on ECO 2's routed database
with spare cells in metal only (level ``mps_r2_eco3``), and on the speed grade's routed database with
new cells (level ``mps_1250_eco3``). The figures come from the build of commit ``ca4bdb3`` on 15
cores, four threads a stage, from the project's checks on it and from the whole sign-off run of each
level (run record Release 1.6).

Faults
------

On ECO 2's RTL the bench's new case ``core_reset_last_beat`` holds strm_ready low with data beat 64
on offer through a 40 ns core reset and takes the beat about 80 ns after it. The framer's
``output_release`` flag, which marks the beat that frees its page buffer, was cleared only by the
stream reset. Taking the kept beat advanced staging's release pointer to 1 while its allocate and
accept pointers stood at 0, so the core side counted seven buffers in use and issued no read again:

.. code-block:: text

   CASE core_reset_last_beat FAIL (8 errors), first: PAGES_SENT reads 1 after the last beat kept
   across the core reset was taken

The staging assertion ``release_after_accept`` fired one net_clk cycle after the beat was taken. The
review of the plan (design review E3-3) showed in a unit simulation that where a later page is already
staged when the beat is taken, that page goes out with another page's beats instead.

The read engine cleared ``stream_sequence`` with the core reset, in the block that also clears
PAGES_READ. ``core_reset_sequence`` sends pages 0 to 7 with sequences 0 to 7, resets the core, marks
the window dirty again and runs the same pass:

.. code-block:: text

   CASE core_reset_sequence FAIL (17 errors), first: copy of page 00000003a0bcb180 carries
   stream_sequence 0, not above the 0 of its copy before

Repair
------

The RTL patch (``eco3/rtl.patch``, over ECO 1's and ECO 2's) clears ``output_release`` at
``core_reset_start``, so the kept beat frees no buffer. The sequence is cleared by ``stream_clear``,
staging's net-side clear request as the core side sees it, and no longer by the core reset. With ECO
3's RTL both cases pass, on 800 ps and 851 ps core periods. ``make eco3-bench-unpatched`` runs the
patched bench on ECO 2's RTL, where the two cases and the five reset cases whose sequences the model
now counts from the last stream reset all fail:

.. code-block:: text

   PASS reset_core/core_reset_last_beat fails on the RTL of ECO 2: PAGES_SENT reads 1 after ...
   PASS reset_core/core_reset_sequence fails on the RTL of ECO 2: copy of page ... carries stream_sequence 0 ...
   PASS reset_core/core_reset_draining fails on the RTL of ECO 2: header ... of a read from before the core reset
   PASS reset_core/core_reset_drain_window fails on the RTL of ECO 2: header ... of a read from before the core reset
   PASS reset_net/net_reset_draining fails on the RTL of ECO 2: ... carries stream_sequence 356, not the count ...
   PASS reset_net/net_reset_idle_pointers fails on the RTL of ECO 2: ... carries stream_sequence 360, not the count ...
   PASS reset_net/offered_read_discarded fails on the RTL of ECO 2: ... carries stream_sequence 415, not the count ...

The page model restarts the sequence at a net reset and has the receiver forget its copies' sequences
with it. With them kept it fails ("later copy carries an earlier sequence", counterexample 12), which
is why the integration notes require net_rst_n to reset the receiver's record too.

Change plan
-----------

``scripts/eco_map.py`` plans the change on the base level's layout netlist (``final/mps.v``), not on
its synthesis, because the tree and repair had cloned the sequence's clock gates and buffered its
reset. A first plan on the synthesized netlist moved two PAGES_READ and two ``order_write`` flops off
clock gates that the layout had already split, and left four gates without a load.

- The release flag's new data, ``old & (request_n | ~seen_n)``, is mapped onto the spares' functions
  at its D pin: two inverters and two NAND2 from the core clear request's and ``core_reset_seen``'s
  outputs. Its flop sits on an ungated net_clk leaf, so the new D acts while strm_ready is low.
- Each pin of the 48 sequence bits' data cones that read the core reset through buffers is moved to
  the stream clear's output with its polarity kept. Every gate so moved feeds only those cones. A
  repeater within 30 um of loads that all move takes the new source in their place. One farther off
  stays on the old reset tree without a load: ``rebuffer8162`` on the revision, the last inverter of
  a chain that carried the reset from the west edge, and ``load_slew8710`` on the grade. Reaching
  either would have taken the new source back along the old path (169 um for a spare BUFx2, 327 ps
  of slew, design review E3-1).
- The clock gates that clock the sequence (12 on the revision, 13 on the grade, with their tree
  copies) take a new enable, handshake_done or stream_clear, from one NAND2 through a buffer for each
  group of four neighbouring gates. They clock no other register on either layout.

On the revision the stage (``flow/eco_spares.tcl``) takes eleven spares and changes 25 pins:

============================== ========= ==================== ============================
Gate                           Function  Spare                Distance to its pins' centre
============================== ========= ==================== ============================
release flag, request inverse  inverter  ``spare_c6_inv0``    7.6 um
release flag, start            NAND2     ``spare_c6_nand0``   3.0 um
release flag, new data         NAND2     ``spare_s13_nand0``  20.5 um
release flag, new data         inverter  ``spare_s13_inv0``   3.4 um
sequence clear, buffer 0       buffer    ``spare_c6_buf0``    13.1 um
sequence clear, buffer 1       buffer    ``spare_s12_buf0``   24.4 um
sequence clear, inverse        inverter  ``spare_s12_inv2``   8.7 um
enable, branch 0               buffer    ``spare_s11_buf0``   17.1 um
enable, branch 1               buffer    ``spare_s13_buf0``   25.0 um
enable, branch 2               buffer    ``spare_s14_buf0``   22.8 um
enable                         NAND2     ``spare_s13_nand1``  20.4 um
============================== ========= ==================== ============================

.. image:: eco3_region.png
   :alt: the eleven spares that ECO 3 took, in red, in the east of the revision's routed layout

Every other net stands as special wiring while the 26 touched nets are routed, and the router
reported no violation. On the grade, which has no spares, the same plan gives sixteen new cells of
the mapped masters (six reset buffers for 36 moved pins and an inverter for three, the enable NAND2
with four branch buffers, and the release flag's four gates). They are legalized with every other cell locked
(largest move 1.2 um) and 28 nets are routed. One held neighbour (``_042165_``) had an end-of-line
violation against a new net in an earlier build; the stage now frees such a neighbour and routes
again, and the final build needed none.

Timing
------

From the stages' reports on their extraction. The worst setup paths are those of the bases (the
revision's ``strm_data`` registers, the grade's harvester), and no slew, capacitance or fanout limit
is broken.

==================== ============== ============ ================================= ============================
Level                Setup, SS      Hold, FF     Release flag, setup SS / hold FF  Sequence and enable, setup
==================== ============== ============ ================================= ============================
``mps_r2_eco3``      +8.8 ps        +10.2 ps     +26.7 ps / +55.8 ps               over +308 ps
``mps_1250_eco3``    +21.5 ps       +10.4 ps     +132.3 ps / +62.0 ps              over +328 ps
==================== ============== ============ ================================= ============================

ECO 2's stage and the revision's reported +9.0 ps and the grade's +21.5 ps at SS, so the change costs
the worst paths nothing. The release flag's data now passes two gates after ``strm_ready``, whose
setup on the revision is the thinnest of the new paths.

Sign-off and checks
-------------------

Both levels give SIGNOFF PASS with 29 checks passed. The delivered top's frozen table against ECO
2's DEF finds no change to the base layers, ports, pins, pin order, outline or clock tree, and its
goals read 0 cells added, removed, moved or resized and 26 nets rerouted, exactly the touched nets,
so no neighbour's wiring moved. The grade's frozen table against its DEF finds no change to the
ports, pins, pin order, outline, placement or clock tree, with 16 cells added and 28 nets rerouted.

The layouts are proved equal to ECO 3's synthesis, each at its own period, and refused against the
synthesis of the level below. Scan shift passes through all 16 chains (13,946 and 13,850 flops), the
four-state check passes, and the clock report holds every interface's port registers within 10 ps
of release 1.2's, as on the bases. The spare report of the delivered top lists the 15 spares taken
by ECO 2 and ECO 3, with 689 left and every row point still within 19.41 um of a cluster.
