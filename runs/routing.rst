Routing
=======

The tree's database is routed in one script: global route on M2 to M7 (M1 only for pin access),
repair of setup at SS and hold at FF on global-route parasitics, legalization and an incremental
global route, detailed route with up to two further calls while violations remain, fill, and
extraction. The routed database and DEF are written before the extraction. Estimates at this
stage go by the kit's extraction rules, which foretell extraction better than the per-layer
values of the platform.

Pins on M6 and M7
-----------------

The first global route looked clean (overflow gone after two extra rounds) but its parasitics
were not: the worst setup slack read -142,017,184 ps. 279 port nets whose pins sat on M6 (west
edge) and M7 (north edge) were given a wire capacitance of 13 to 40 million fF:

.. code-block:: text

   Net csr_rdata[1]
    Pin capacitance: 5.00
    Wire capacitance: 36389520.00

Repair chased these with 13,934 buffers (+6.8% area, 79% utilization) and detailed routing was
left with 5,328 violations. Block pins are now on M4 (west) and M5 (north and south) only; the
edges have ample tracks for them (the north edge holds about 720 pins on 6,000 M5 tracks).

Register file pins
------------------

With the pins moved, detailed routing stopped at 3,161 violations, 2,699 of them on M4 and 85% at
four places: the pin edge of the segment buffer and of the mirrored banks of slices 3, 5 and 7.
There the wires leaving the pins broke corner, end-of-line and short rules against the macro's
M4 supply pins. The other mirrored banks were clean. What set them apart was where the pin edge
falls between tracks: the failing ones lay 2 to 8 nm past an M5 track, or 11 nm past an M4
crossing track, the clean ones 20 nm or more past both. The floorplan now puts every pin edge at
one place on the 0.144 um grid that the two track pitches share (80 nm past it for a mirrored
macro, 120 nm for an upright one); an upright bank 27 nm past an M4 track later showed 12
violations of the same kind, which is why the upright ones left the 0.048 um grid as well.

================================== ============== ===================
Run                                DR violations  Setup, hold (ps)
================================== ============== ===================
pins on M6/M7                      5,328          broken estimate
pins on M4/M5                      3,161          +40.0, +2.0
pin edges 20 nm past M5 tracks     2,378          +9.8, -0.6
pin edges on the 0.144 um grid     20             +2.3, -0.6
second router call, hold margin    0              +4.2, +5.5
final (below)                      0              +35.8, +9.2
================================== ============== ===================

Every global route ended without overflow, with 7 to 11% of the die above 100% of what detailed
routing can fill. Slacks are the router's own at SS and FF after extraction. The global router's
last report of the final run:

.. code-block:: text

   [INFO GRT-9011] Tightest area (101.5, 45.6) (103.7, 47.9) um: 120% of what detailed routing can fill; 7.2% of the die is above 100%.
   router violations 0
   [INFO DRT-9905] check_wiring: 0 faults.

The tightest places are the mouths of the staging channels, first that of slice 0 next to the match
array. Detailed routing closes them in one call (0 violations, check_wiring 0 faults) in about
1.5 minutes.

Trunk rule
----------

The trunk's rule is double spacing on M6 at the least width. M6 takes only the widths of its table
(0.032 um, then 0.16 um and up), so a double-width rule was written as taper by the router
(DRT-9973) and did nothing. At 0.16 um a segment held 62 fF against 26 fF at the least width, the
far taps saw edges of 46 ps, and the eastern macro branches came 15 to 30 ps late. The trunk nets
may use M5 to M7: held to M6 alone, the stubs down to the taps and pads took detours worth up to
40 ps.

Final figures
-------------

The router's own timing after extraction, worst of each clock (setup at SS, hold at FF), and the
same at the tree stage on placement estimates:

=========== ================ ================ ================ ================
Clock       Setup, tree      Hold, tree       Setup, routed    Hold, routed
=========== ================ ================ ================ ================
core_clk    +19.0 ps         +9.8 ps          +35.8 ps         +9.5 ps
cfg_clk     +238.9 ps        +9.9 ps          +232.0 ps        +10.3 ps
iommu_clk   +360.5 ps        +11.2 ps         +362.1 ps        +11.3 ps
net_clk     +166.1 ps        +10.0 ps         +171.2 ps        +9.2 ps
=========== ================ ================ ================ ================

================================ ============ ============
Figure                           Tree         Routed
================================ ============ ============
instances (with taps; fill)      64,515       161,042
cells without taps and fill                   61,613
design area (um2, with macros)   15,308       15,399
utilization of the core          74%          74.2%
super-low threshold share                     15.5%
hold buffers (area share)                     4,431 (4.0%)
router violations                             0
================================ ============ ============

Sign-off
--------

``signoff run signoff/mps.toml --only slack,electrical,clocks`` on the final routed DEF, with
sign-off's own extraction:

=============== ============ ============ ============
Mode            Corner       Setup WNS    Hold WNS
=============== ============ ============ ============
func            SS           +43.6 ps     +24.3 ps
func            TT           +183.6 ps    +16.5 ps
func            FF           +255.0 ps    +8.5 ps
shift           SS           +6.39 ns     -175.6 ps
shift           TT           +6.54 ns     -144.9 ps
shift           FF           +6.61 ns     -127.3 ps
=============== ============ ============ ============

electrical and clocks pass (13 of 13 and 19 of 19 items; clock-pin slew 38 ps at TT, port
registers inside their window). slack fails in shift mode alone:

.. code-block:: text

   fail hold/shift/SS: -0.1756 ns (at least 0), u_dlog_fifo.write_gray[2]$_DFF_P_/QN to
        u_dlog_fifo.u_write_pointer_sync.stage[0][2]$_DFF_P_/D; 47 of 31570 endpoints miss
   fail output_hold/shift/SS: -0.058198 ns (at least 0), u_csr.csr_rresp[1]$_DFFE_PP_/QN to csr_rresp[1];
        44 of 752 endpoints miss

In shift every register runs on scan_clk through its own domain's tree, so a functional path from
the iommu or cfg domain (trees of 105 to 120 ps) into core_clk's (about 330 ps) becomes a same-clock
path with 200 ps of skew, and the functional outputs of the cfg domain launch well before the
mean arrival that their budgets count from. These are the synchronizers' functional inputs and
the csr outputs; the flow repairs hold in functional mode only, where the crossings have no hold
check. Not done: a repair of hold against the shift constraints as well (or one flow constraint
set that leaves scan_mode and scan_en free, so that both modes are repaired together).

Not checked here: drop, power, DRC and LVS of the GDS, the equivalence of the routed netlist, and
scan shift in simulation.
