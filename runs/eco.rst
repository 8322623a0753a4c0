Post-route ECO stage
====================

The ECO stage (``make eco``, ``flow/eco.tcl``) sits between detailed routing and the final views,
and ``make flow`` now ends with it. It reads the routed database and the router's extraction and
times both modes at SS, TT and FF, six scenes in one session. Where a scene misses setup, has less
hold slack than the flow's hold margin of 10 ps, or breaks a slew, capacitance or fanout limit, it
repairs by sizing and buffering with the margins of the earlier stages. Only the new and resized
cells are then legalized, since every other cell is locked for that step. The wires of the nets
whose pins changed are taken off, those nets are routed again from an incremental global route,
and the layout is extracted again and written as database, DEF and SPEF. Where nothing misses, no
cell is changed and the routed layout is written again with a fresh extraction. The log lists each
change, with the endpoint that an added buffer serves, and the counts. The final views, the GDS,
the route gate, the clock and cell reports and sign-off read its output.

Hold repair pads only the ends that miss the margin. Without ``-hold_missed_only`` the first run
on the routed layout padded ends that met it too, and added 1,210 buffers for four ends.

The routed layout
-----------------

The stage was run with ``make eco`` on a copy of the build folder. The stamps of
that copy predated the last changes to ``flow/config.tcl`` and the assertions of the RTL, so the
same command rebuilt it from synthesis first. The rebuilt layout had the router's figures of the
earlier build (setup +14.6 ps and hold +7.3 ps in the router's session, no router violation).

Four ends had less than the 10 ps hold margin at FF. The stage added three hold buffers and
resized one, routed the 20 nets they touch with no router violation, and left setup unchanged.

.. code-block:: text

   eco added hold12501 BUFx2_ASAP7_75t_R, hold at u_framer.skid_data[1][155]$_DFFE_PP_/SI
   eco added hold12502 BUFx2_ASAP7_75t_R, hold at u_walker.clear_read_pointer[0]$_DFFE_PP_/SI
   eco added hold12503 BUFx2_ASAP7_75t_R, hold at u_harvester.hfi_wstrb[27]$_DFFE_PP_/SI
   eco changes: 1 resized, 3 added, 0 removed, 0 moved
   eco nets touched: 20, 14 of them with wires taken off
   router violations 0

The resized cell is ``hold11666``, from BUFx2 to BUFx4, ahead of
``u_staging.entry_page[2][30]$_DFFE_PP_/SI``.

============== ===================== =====================
Scene          Before, setup / hold  After, setup / hold
============== ===================== =====================
func SS        +14.6 / +27.4 ps      +14.6 / +27.4 ps
func TT        +180.1 / +17.2 ps     +180.1 / +18.6 ps
func FF        +260.3 / +9.2 ps      +260.3 / +10.1 ps
shift SS       +6419.5 / +27.4 ps    +6419.5 / +27.4 ps
shift TT       +6590.2 / +17.2 ps    +6590.2 / +18.6 ps
shift FF       +6681.6 / +8.4 ps     +6681.6 / +10.1 ps
============== ===================== =====================

Slew, capacitance and fanout had no violation before or after. The cells went from 60,282 to
60,285 (fill and taps not counted) and the cell area stayed at 15,216 um2. The stage took
4 minutes 28 seconds at four threads, against about 3 minutes for the routing stage.

A second run on the ECO stage's own output found nothing to repair. It reported zero changes and
zero touched nets, wrote a DEF equal to its input byte for byte, and a SPEF that differs only in
the name map's numbers for the three new buffers. It took 3 minutes 15 seconds.

Spoiled copy
------------

To see that the stage repairs, a copy of the same routed layout was spoiled by
``tests/cases/eco_spoil.tcl``. It removed 40 hold buffers ahead of the ends with the least
fast-corner hold slack that had them, moved 30 cells of the worst slow-corner setup paths to the
regular threshold, and routed and extracted the copy again with no router violation. The stage
then ran on the copy, as a layout stage with ``BUILD_DIR`` set to it.

============== ===================== =====================
Scene          Before, setup / hold  After, setup / hold
============== ===================== =====================
func SS        -350.2 / -1.9 ps      +6.7 / +27.4 ps
func TT        +45.0 / -5.0 ps       +180.1 / +18.6 ps
func FF        +260.3 / -10.1 ps     +260.3 / +10.1 ps
shift SS       +6419.5 / -11.9 ps    +6419.5 / +27.4 ps
shift TT       +6590.2 / -11.8 ps    +6590.2 / +18.6 ps
shift FF       +6681.6 / -14.9 ps    +6681.6 / +10.1 ps
============== ===================== =====================

Setup repair moved 32 cells back to a lower threshold, and hold repair added 43 buffers for the
ends that had lost theirs. On the 329 touched nets the detailed router went from 93 violations to
none in four iterations of one call.

.. code-block:: text

   eco resized _054923_ OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_SL
   eco added hold12514 BUFx2_ASAP7_75t_R, hold at u_staging.entry_page[2][30]$_DFFE_PP_/SI
   eco changes: 32 resized, 43 added, 0 removed, 0 moved
   eco nets touched: 329, 244 of them with wires taken off
   router violations 0

The run took 4 minutes 19 seconds.

Not checked
-----------

The route gate (``make check-route BUILD=build/mps-copy``) passed on the stage's output of the routed
layout, with 62,203 signal nets routed and none open, no router violation, and worst functional hold
at FF of +10.1 ps. All other figures are the flow's own, on its own extraction. Sign-off was not
run on either layout of this record, the route gate was not run on the spoiled copy, and the final
views were not rebuilt from the ECO stage's output here.
