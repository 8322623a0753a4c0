ECO 2 in metal only
===================

ECO 2 makes a CONTROL write with STOP set load PAUSE with 0, and raises the ID version to 0x03
(Interface chapter, section ECO 2). It is made on the routed database of layout revision 2
(``mps_r2``) by reconnecting four spare cells, and its layout is level ``mps_r2_eco2``. The figures
come from the build of commit ``9b4fff2`` and from the project's checks on it (``make eco2-checks``,
``make eco2-bench-unpatched``).

Spares taken
------------

The ECO stage (``flow/eco2.tcl``) reads the revision's routed database and the edits that the
mapping wrote (``make mapping-trials``, run record Layout revision 2: spare cells). Each gate goes to
the nearest unused spare of its function, measured from the mean place of the pins that it joins:

========================= ========= ==================== ================================
Gate                      Function  Spare                Distance to its pins' mean place
========================= ========= ==================== ================================
PAUSE, write bit 1        inverter  ``spare_w0_inv0``    9.1 um
PAUSE, the new bit        NOR2      ``spare_w0_nor0``    6.0 um
read-data bit 8, OR       NOR2      ``spare_w1_nor1``    0.8 um
read-data bit 8, OR       inverter  ``spare_w1_inv0``    5.1 um
========================= ========= ==================== ================================

No gate falls out of use, since both changes keep the old value as an input or keep its other loads.
Each spare leaves its cluster's tie-low net for the change's nets, and the two changed pins take the
new values (``_059758_/A``, the PAUSE cone's pin that read write-data bit 2, and the D of read-data
bit 8). Every other net stands as special wiring while the eleven touched nets are routed, then
takes its own wiring back. The router reported no violation.

.. image:: eco2_region.png
   :alt: the four spares that ECO 2 took, in red, in the west region of the routed layout

New and touched nets
--------------------

Lengths are those of the routed wires. Delays are the wire's share at SS, from the driver's output
to each load pin on the worst setup path through it.

============================ ========= ============================== ========================
Net                          Length    Driver                         Wire delay at SS
============================ ========= ============================== ========================
``eco_pause_net4``           1.26 um   ``spare_w0_inv0/Y``            0.2 ps
``eco_pause_out``            9.42 um   ``spare_w0_nor0/Y``            0.4 ps
``eco_read_data_8_net3``     0.70 um   ``spare_w1_nor1/Y``            0.1 ps
``eco_read_data_8_out``      8.44 um   ``spare_w1_inv0/Y``            0.3 ps
``_000131_`` (write bit 1)   23.01 um  ``u_csr.write_data[1]`` QN     0.4 to 1.0 ps
``_000132_`` (write bit 2)   16.38 um  ``u_csr.write_data[2]`` QN     0.1 to 0.8 ps
``_038378_`` (ID select)     31.82 um  ``_071624_/Y``                 1.1 to 2.1 ps
``_038398_`` (old bit 8)     13.52 um  ``_071644_/Y``                 0.8 ps
``_018264_`` (old bit 2)     3.88 um   ``_051549_/Y``                 0.2 to 0.3 ps
``spare_w0_low``             4.70 um   ``spare_w0_tielo0/L``          none (tie)
``spare_w1_low``             4.88 um   ``spare_w1_tielo0/L``          none (tie)
============================ ========= ============================== ========================

Timing through the change, from the stage's reports on the extraction:

========================================== ============= ==============
Path                                        Setup, SS     Hold, FF
========================================== ============= ==============
counters into read-data bit 8 (851 ps)      +388.9 ps     +74.1 ps
write data into PAUSE (1702 ps)             +1389.3 ps    +72.1 ps
========================================== ============= ==============

Frozen figures
--------------

The sign-off run of ``mps_r2_eco2`` (SIGNOFF PASS, 29 passed) compares the ECO layout with the
revision's routed DEF:

.. code-block:: text

   PASS base_layers  0 changes
   PASS ports        0 changes
   PASS pins         0 changes
   PASS pin_order    0 changes
   PASS outline      0 changes
   PASS clock_tree   0 changes
   PASS cells_added      0 (at most 0)
   PASS cells_removed    0 (at most 0)
   PASS cells_moved      0 (at most 0)
   PASS cells_resized    0 (at most 0)
   PASS nets_rerouted    11 (at most 11)

The eleven rerouted nets are exactly the touched nets of the table above, so no neighbour's wiring
moved. Sign-off gives +20.7 ps of core_clk setup at SS and +8.7 ps of hold at FF in shift mode,
the revision's figures, and a static drop of 2.14% on VDD and 1.94% on VSS at SS.

Setup and hold by mode and corner, on the stage's extraction, are those of the revision: the four
spares lie on paths with over 380 ps of setup and 70 ps of hold.

========== ============== ============ =================== ==================
Corner      Setup, func   Hold, func   Setup, shift        Hold, shift
========== ============== ============ =================== ==================
SS          +9.0 ps       +26.0 ps     +6,411.6 ps         +26.0 ps
TT          +160.8 ps     +15.4 ps     +6,572.4 ps         +15.4 ps
FF          +242.3 ps     +10.2 ps     +6,659.4 ps         +10.2 ps
========== ============== ============ =================== ==================

No repair was needed, so no spare buffer or inverter pair was used for timing.

Checks
------

Every check of ``make eco2-checks`` passed except the clock report's table on its first run, which
could not trace the layout to a commit because the mapping folder had no input stamp. With the stamp
in place it passed: skew 50.9 ps (core_clk) and 54.8 ps (net_clk) at SS, every interface's port
registers within 5.8 ps of release 1.2's. The route gate found no router violation and no negative
slack, the layout is proved equal to the synthesis of ECO 2's sources, and against the revision's
synthesis and RTL it is refused with points that differ. Scan shift passes through all 16 chains of
the revision, the four-state check passes, and the spare report lists the four spares as used, with
700 spares left and every row point still within 19.41 um of a cluster. ``make eco2-bench-unpatched``
passes: each of the six cases whose outcome at the pins ECO 2 changes fails on the revision's RTL,
and the same-cycle register reset and the window-end PAUSE cases pass on both RTLs.
