Layout revision 2: spare cells
==============================

Layout revision 2 (``mps_r2``) is release 1.2's function, the released RTL with ECO 1's patch,
placed and routed again at the block's limits in release 1.2's outline, pins and macro row, with
48 clusters of spare cells that a later fix can take in metal only. The figures below come from the
build of commit ``9b4fff2`` on 15 cores, four threads a stage, and from the project's checks on it
(``make mps_r2-checks``, ``make mapping-trials``).

Mapping trials
--------------

Before the revision's layout was fixed, two changes were mapped onto its synthesized netlist with
the spares' functions alone (``make mapping-trials``, ``scripts/eco_map.py`` with the synthesis
script ``tools/eco_map.tcl``) and spliced into it, and each spliced netlist was proved equal to the
synthesis of the changed RTL. ECO 2 is the first. The second swaps one read-data bit's source: bit 3
of WINDOW_WORDS reads GENERATION[3] (``mps_r2/trial.patch``), a change that no release makes and
that stands for a wrong source found after tape-out.

.. list-table::
   :header-rows: 1
   :widths: 22 34 24 20

   * - Change
     - Point and inputs
     - Gates
     - Equivalence
   * - ECO 2, PAUSE
     - the PAUSE cone's pin that reads write-data bit 2 (``_059758_/A``); both write-data bits'
       outputs
     - 1 INVx1, 1 NOR2x1
     - proved (18 s and 3 s)
   * - ECO 2, read-data bit 8
     - the register's D; the ID word's select, an existing AND3 output of the read decode
       (``_071624_/Y``), found by its truth table over the ten address bits
     - 1 NOR2x1, 1 INVx1
     -
   * - read-data source swap
     - the D of read-data bit 3; the WINDOW_WORDS select (``_071580_/Y``) and GENERATION[3]
     - 2 INVx1, 1 OAI22x1
     - proved (12 s and 3 s)

The times are those of the two equivalence jobs, RTL against synthesis and synthesis against the
spliced netlist. The larger trial needs two NOR2 and two inverters, the other two inverters and an
OAI22, so one cluster holds either. A full cluster has two of each two-input function but XOR2,
three inverters and one of the rest; a channel cluster has one NAND2 and two inverters less.

Spare report
------------

``make mps_r2-spare-report`` on the routed layout:

.. code-block:: text

   PASS spares           704 spares in 48 clusters, 87.01 um2, 0 used
   PASS names            every spare_ cell is a known function on its own master
   PASS ties             every cluster has its own tie cells
   PASS spare_area       0.87% of the standard-cell area (87.0 of 9966.7 um2); used spares count as function cells
   PASS reach            19.41 um from (20.09, 26.59) to w0, limit 20.0 um, 89700 row points
   PASS domains          every spare flop traced to its clock port
   PASS chains           every spare flop on a chain of its own domain, with SE on scan_en
   PASS used             0 spares taken by an ECO

=========== ======= ========= =====================================
Function    Count   Area um2  Cells
=========== ======= ========= =====================================
NAND2       88      7.70      NAND2x1
NOR2        96      8.40      NOR2x1
XOR2        48      7.70      XOR2x2
inverter    136     6.53      INVx1, INVx2
buffer      48      3.50      BUFx2
AOI22       48      7.00      AOI22x1
OAI22       48      7.00      OAI22x1
scan flop   96      34.99     SDFHx1
tie cells   96      4.20      TIEHIx1, TIELOx1
all         704     87.01
=========== ======= ========= =====================================

The farthest row point, 19.41 um from its cluster, lies in the west region at the row ends beside
the segment buffer's halo. Clusters w0, w1 and w2 all reach their farthest points at 19.25 to
19.41 um, so the west region has 0.6 um of margin. Every other cluster reaches its farthest point
with more. core_clk takes the flops of 39 clusters, net_clk those of the south band's seven eastern
clusters and of channel c7, and iommu_clk those of n02. No cluster lies where cfg_clk registers are
the most within reach, so a metal fix that needs a cfg_clk register has no spare flop of that domain.

The report refuses the placed layout with cluster n07 taken out (``make mps_r2-spare-report-selftest``):

.. code-block:: text

   FAIL reach            26.49 um from (137.70, 55.22) to n08, limit 20.0 um, 89700 row points

Revision 2 against release 1.2
------------------------------

Release 1.2 is ECO 1's layout (``mps_eco1``), whose figures are those of release 1.4's sign-off run.
The revision's come from its sign-off run on the build above (SIGNOFF PASS, 29 passed) and from its
clock and cell reports.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.2
     - Revision 2
   * - core_clk setup, SS
     - 0 ps
     - +21.2 ps
     - +20.7 ps
   * - hold, functional and shift, SS / TT / FF
     - 0 ps
     - +28.7 / +19.2 / +9.5 ps
     - +26.5 / +15.4 / +8.7 ps
   * - clock insertion, SS
     - 380 ps
     - 361.4 ps (core_clk)
     - 361.0 ps (core_clk)
   * - skew, SS, core_clk / net_clk
     - 60 ps
     - 51.6 / 45.0 ps
     - 50.9 / 54.8 ps
   * - port registers against release 1.2, SS / FF
     - 10 ps
     - reference
     - within 5.8 / 5.1 ps (``hfi_``)
   * - static IR drop, SS, VDD / VSS
     - 3%
     - 2.02 / 2.07%
     - 2.14 / 1.94%
   * - utilization at the floorplan
     - 66%
     - 62.0%
     - 62.4%
   * - cells, synthesized / placed
     - 97,000
     - 48,335 / 60,618
     - 48,335 / 61,244
   * - standard-cell area
     -
     - 9,870.0 um2
     - 9,966.7 um2, of it 87.0 um2 spares
   * - hold buffers, SLVT cells
     - 7%, 32%
     - 2.58%, 8.8%
     - 2.73%, 8.1%
   * - power, workload, SS
     -
     - 168.1 mW
     - 169.1 mW

Scan shift passes through all 16 chains (13,946 flops, each pattern out of its own scan output), the
four-state check passes, and the layout is proved equal to its synthesis with the 96 spare flops
taken off the copy, tied low, after the check has seen that each reaches only scan inputs. The
sign-off command's own equivalence and RTL checks pass with the spares in the netlist and need no
``[[inserted]]`` entry.

Clock tree
----------

The first build of the revision missed two clock limits, at places that the
spares' placement moved. net_clk's skew read 63.8 ps against its 60 ps limit: the western tap,
which holds only the framer's 24 header registers, took a tenth pad that overshot the eastern taps
by 5 ps as estimated at placement and by 16 ps once extracted. And iommu_clk's root, aimed at
core_clk's mean, came in 12.2 ps earlier than release 1.2's at the ``dlog_`` port registers at SS,
where the chip's tree allows 10 ps. Release 1.2's root had taken an eleventh pad and stood 7 ps
after core_clk's mean. Two settings of the revision, both inert for the other levels, mend them
(``mps_r2/flow.tcl``): net_clk's taps stop a whole pad short and let the tap's size add the rest,
and iommu_clk's root aims 8 ps after core_clk's mean.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock report, SS
     - First build
     - Trial, taps only
     - Both settings
   * - net_clk skew
     - 63.8 ps
     - 51.2 ps
     - 54.8 ps
   * - core_clk skew
     - 53.8 ps
     - 57.0 ps
     - 50.9 ps
   * - ``dlog_`` against release 1.2
     - -12.2 ps
     - -12.3 ps
     - +2.1 ps
   * - worst setup, SS (flow)
     - +32.5 ps
     - +0.4 ps
     - +9.0 ps

The worst setup path of the last build is ``strm_ready`` into the framer's stream registers, whose
input budget counts from net_clk's mean arrival while the eastern registers stand about 55 ps
earlier.
