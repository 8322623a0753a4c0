Speed grade 1250: clock trunks held on their routes
===================================================

On the grade's layout of release 1.3, both clock trunks run on M6 along the middle row, and over the
first staging slices (x 104 to 121 um) every M6 track is taken by signal wires. The router took
core_clk's and net_clk's segments there round by y 26 um, 27 um and 20 um longer than their shortest
routes. The port branches of ``hfi_`` and ``strm_`` absorb a detour on either segment, but which
trunk detours is the router's choice, so a change ahead of routing could move the port registers'
arrival by up to 14 ps against the 10 ps that the chip allows.

The route stage (``flow/route.tcl``) can now route a level's named clock nets alone, once repair
has placed its last cell, record each net's length as its plan (``clock_nets.rpt``), and hold the
nets as special wiring, which neither router moves, while the signal nets are routed from the start.
The nets are plain again before the router's last call, so the final report judges the final
wiring. ``make trunk-report`` compares each held net's length on the final layout with its plan.
The step does nothing unless a level's settings name nets, and none does in this release. The whole
sign-off run of the release rebuilt all three layouts with the step in place (release record
Release 1.4).

Since no level uses them, the step and ``make trunk-report`` left the flow in release 1.5. Commit
689076f (tag v1.4) is the last that has them, in ``flow/route.tcl``, ``scripts/trunk_report.py`` and
the Makefile.

Attempts
--------

Each attempt is a build of the grade from its placed database with the trunk segments
(``core_clk_trunk_*``, ``net_clk_trunk_*``) named, judged at SS and FF against release 1.2's
port-register arrivals by the clock report. Setup and hold are the flow's figures after the ECO
stage.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 22 26

   * - Build
     - Router violations
     - Setup, SS
     - ``hfi_`` / ``strm_`` at SS against release 1.2
     - Result
   * - Nets held from before repair, branches -10 / -8 ps
     - 9
     - -41.4 ps at route
     - not measured
     - Legalization after repair moved clock pads against the held wires' M1 access.
   * - Held after repair, branches -10 / -8 ps
     - 0
     - +18.9 ps at route
     - +14.6 / +19.0 ps
     - Trunks on their routes (841 um in all, release 1.3: 900 um), but signal wires at the least
       spacing beside them raised their capacitance by 27 to 44% and the whole tree arrived late.
   * - Held with one spacing on each side, branches -10 / -8 ps
     - 0
     - not measured
     - -7.8 / -5.6 ps
     - Trunk capacitance below release 1.3's (23.1 fF against 29.5 fF on core_clk's middle segment).
       core_clk skew 64.4 ps.
   * - The same, branches -5 / 0 ps
     - 0
     - +24.7 ps
     - -5.0 / +5.7 ps (FF -5.0 / +2.9)
     - Every trunk on its plan and every interface within 6 ps, but core_clk skew 63.5 ps against
       the 60 ps limit.

In the last build the skew comes from two slot registers (``u_slot_tracker.g_slot[87].page[16]``
and ``g_slot[90].page[16]``) at 272 and 273 ps, 9 ps ahead of the next register. Without them the
spread is 54.5 ps. The faster trunks moved the whole core_clk tree 10 ps earlier (mean 334.0 ps
against 344.3 ps) and the tree stage, which works from the placement estimate, did not allow for
it. Hold at FF stays +10.3 ps.

Two builds whose placement density was moved for the experiment only, with the last build's
settings:

.. list-table::
   :header-rows: 1
   :widths: 18 22 26 16 18

   * - Placement density
     - Trunks against plan
     - ``hfi_`` / ``strm_`` at SS (FF)
     - core_clk skew
     - Setup / hold, SS / FF
   * - 0.707
     - 6 of 6, 845.6 um for 847.8 planned
     - -1.5 / -7.3 ps (-2.4 / -1.3)
     - 57.8 ps
     - +1.8 / +10.3 ps
   * - 0.71
     - 6 of 6, 847.5 um for 849.8 planned
     - -4.4 / -7.8 ps (-3.2 / -4.5)
     - 68.1 ps
     - +24.1 / +10.2 ps

A density of 0.69 was refused by the placer (below the free area's) and ran at 0.70. In both builds
the trunks kept their lone routes and every interface stayed within 10 ps of release 1.2. The skew
limit held at 0.707 (57.8 ps, with setup at +1.8 ps) and failed at 0.71 (68.1 ps).

Outcome
-------

Holding the trunks works as planned: every segment keeps its lone route through the full route and
the ECO stage, the signal nets still route with no overflow and no violation, and the same-slot
arrivals hold within 10 ps under two placements. It leaves core_clk's skew near or over its limit,
because the tree is built for the slower trunks. Three builds with the trunks held missed that limit
(64.4, 63.5 and 68.1 ps), so the grade keeps release 1.3's tree, its port branches and its layout (DEF ``97e8aab412283fc6``), and
the trunk detour stays a listed weakness. A fix would plan the tree against the held trunks' delay,
which needs the trunks routed ahead of the tree stage.

The trunk report fails on release 1.3's layout, against the plan of the second build, which has the
same placement and tree and so the same trunk pins:

.. code-block:: text

   FAIL core_clk_trunk_0_net: routed 151.78 um, planned 142.36 um, +9.43 um
   FAIL core_clk_trunk_1_net: routed 189.90 um, planned 162.85 um, +27.05 um
   FAIL core_clk_trunk_2_net: routed 128.20 um, planned 127.68 um, +0.52 um
   FAIL net_clk_trunk_0_net: routed 112.43 um, planned 111.38 um, +1.05 um
   FAIL net_clk_trunk_1_net: routed 188.81 um, planned 168.84 um, +19.96 um
   PASS net_clk_trunk_2_net: routed 129.37 um, planned 129.75 um, -0.38 um

The route stage's figure counts
wire ends that the DEF's centre lines leave out, 0.1 to 0.5 um a net, so the report passes a net
from 1 um under to 0.5 um over its plan.

Not checked
-----------

The builds above had no sign-off run, and their setup and hold are the flow's figures. The
placement seed was not varied, since the placer takes none.
