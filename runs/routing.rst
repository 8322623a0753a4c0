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
final (below)                      0              +6.6, +8.3
================================== ============== ===================

Every global route ended without overflow, with 7 to 11% of the die above 100% of what detailed
routing can fill. Slacks are the router's own at SS and FF after extraction. The global router's
last report of the final run:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 5554 tracks on 3645 gcell edges, 3645 edges short of tracks.
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
   [INFO GRT-9011] Tightest area (101.5, 29.6) (103.7, 31.9) um: 122% of what detailed routing can fill; 7.2% of the die is above 100%.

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

FINAL
