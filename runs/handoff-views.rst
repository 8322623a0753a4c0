Hand-off views read as the chip reads them
==========================================

The views of ``mps`` were built by ``make handoff`` in a copy of the build folder
(``BUILD=build/mps-copy``), rerun from the floorplan on commit ``01defc4`` with the post-route ECO stage
that was then in the working tree but not yet committed. That stage added 1,210 cells and resized 71,
and the hand-off was made from its database and extraction (DEF SHA-256 ``b486bf5adc82d0e6``). The
MANIFEST of the folder lists each file with its SHA-256, the commit and the state of the tree. The
clock reports were run by the commands of ``make clock-report`` on the same layout, without the
step that writes the specification's schedule table.

============================ ============ ==================================================
File                         Bytes        Content
============================ ============ ==================================================
``mps.gds``                  91,619,886   layout, the register files as named references
``mps.lef``                  227,828      abstract
``mps.v``                    8,330,603    netlist without fill and taps
``mps_physical.v``           16,801,583   netlist with fill, taps and supply connections
``mps.spef``                 51,773,712   extraction of the one rule set
``mps_slow.lib``             3,771,653    SS, 0.63 V, 100 C, functional mode
``mps_typical.lib``          3,671,114    TT, functional mode
``mps_fast.lib``             3,645,132    FF, functional mode
``mps_func.sdc``             654,743      functional constraints, flat
``mps_shift.sdc``            669,479      shift constraints, flat
``mps_scan_chains.txt``      2,297        16 chains with clock, ports, length and polarity
``mps_scan_order.txt``       637,737      every chain's flops in shift order
``mps_clocks_slow.rpt``      9,751        clock report at SS, with the skew schedule
``mps_clocks_fast.rpt``      9,699        clock report at FF
============================ ============ ==================================================

The kit has one extraction rule set (``rcx_patterns.rules``), so there is one SPEF, and the three
Liberty views were all timed on it. The constraints files hold the reference register of each
port budget by name, chosen with all three corners loaded, and source no file. The scan chains
were traced from each ``scan_in`` through the flops' SI pins to its ``scan_out`` and matched to the
chain clocks of the constraints: ten chains of 992 or 993 flops on core_clk, 298 on cfg_clk, 345
on iommu_clk and 819 or 820 on net_clk. Chains 9, 11, 12 and 14 have an odd length and return the
complement of what was shifted in.

Integrator's read
-----------------

``make handoff-check BUILD=build/mps-copy`` writes a top, ``mps_top``, with every port of the netlist
wired to an instance ``u_mps``. One session reads the technology LEF and the abstract, the three
views as corners slow, typical and fast, and the top. Another reads the kit's LEFs and SS Liberty,
the netlist without fill and both constraints files, each in its own mode. Neither log holds a
warning or an error:

.. code-block:: text

   PASS abstract               1418 signal pins, 293.166 x 73.44 um
   PASS link                   mps_top with u_mps
   PASS pins slow              1418 pins as in the abstract
   PASS pins typical           1418 pins as in the abstract
   PASS pins fast              1418 pins as in the abstract
   PASS connections            every pin of u_mps on a net of the top
   PASS messages views: none in build/mps-copy/handoff/check/views.log
   PASS link                   final netlist
   PASS read func              build/mps-copy/handoff/mps_func.sdc
   PASS clocks func            core_clk cfg_clk iommu_clk net_clk
   PASS read shift             build/mps-copy/handoff/mps_shift.sdc
   PASS clocks shift           scan_clk
   PASS messages constraints: none in build/mps-copy/handoff/check/constraints.log

``make handoff-check-selftest`` gives the check an abstract with ``strm_last`` renamed and
functional constraints with the two lines of ``tests/cases/handoff_bad.sdc`` appended. Both sessions
fail:

.. code-block:: text

   FAIL pins slow              1 only in the abstract: strm_lost 1 only in the view: strm_last
   [WARNING ORD-2001] LEF macro mps pin strm_lost missing from liberty cell.
   [WARNING STA-0366] port 'no_such_port' not found.
   [WARNING STA-0363] pin 'u_no_such_cell/A' not found.
   FAIL messages constraints: 4 warnings or errors in build/mps-copy/handoff/selftest/constraints.log

Ports against sign-off
----------------------

``signoff run signoff/mps.toml -j 4 --only slack --out build/signoff-copy -D build=build/mps-copy`` passed
36 of 36 items on the same layout (setup +21.2 ps at SS, hold +11.7 ps at FF). Its timing folder
gives the worst slack of every path to or from a port and the clock arrival at each budget's
reference register. ``scripts/view_ports.py`` takes the views' arcs at 10 ps on the clock and data
pins and 5 fF on outputs, adds each port's budget from ``mps_func.sdc``, and gives the worst port
of each group::

   scripts/view_ports.py build/mps-copy/handoff/mps_slow.lib build/mps-copy/handoff/mps_fast.lib \
     build/mps-copy/handoff/mps_func.sdc build/signoff-copy/timing/func

The view's margin is the period less the setup arc and the budget for an input, and the period less
the clock-to-output arc and the budget for an output. For hold it is the early clock-to-output arc
of an output, and the negated hold arc of an input, since the minimum budget is 0. The arcs count from
the clock pin and the budgets from the reference register's arrival, so the margin expected at
sign-off is the view's margin less that arrival for input setup and output hold, plus it for output
setup and input hold, less the clock's uncertainty in each case.

====== ===== ==== ============== ============ ========= ======== ============ =========
Corner Check Port Clock          Worst port   Margin    Arrival  Expected     Sign-off
====== ===== ==== ============== ============ ========= ======== ============ =========
SS     setup in   hfi, core_clk  hfi_awready  397.3     311.0    60.3         36.9
SS     setup out  hfi, core_clk  hfi_araddr   -57.9     311.0    227.1        142.0
SS     setup in   dlog, iommu    dlog_valid   554.0     326.7    192.3        172.9
SS     setup out  dlog, iommu    dlog_ready   274.6     326.7    566.3        553.4
SS     setup in   strm, net_clk  strm_ready   470.9     280.9    160.0        132.4
SS     setup out  strm, net_clk  strm_data    42.6      280.9    293.5        280.2
SS     setup in   csr, cfg_clk   csr_wvalid   634.7     325.4    259.3        240.6
SS     setup out  csr, cfg_clk   csr_wready   264.4     325.4    539.8        537.1
FF     hold  in   hfi            hfi_rdata    -165.7    207.0    33.3         27.9
FF     hold  out  hfi            hfi_araddr   264.7     207.0    49.7         54.0
FF     hold  in   dlog           dlog_page    -143.7    211.2    59.5         45.7
FF     hold  out  dlog           dlog_ready   272.7     211.2    53.5         56.9
FF     hold  in   strm           strm_ready   -145.9    192.7    38.8         29.5
FF     hold  out  strm           strm_data    236.7     192.7    36.0         63.4
FF     hold  in   csr            csr_awaddr   -153.0    209.0    48.0         33.1
FF     hold  out  csr            csr_rdata    268.9     209.0    51.9         52.7
====== ===== ==== ============== ============ ========= ======== ============ =========

All figures are in ps. At the inputs the views are 3 to 28 ps more optimistic than sign-off, which
drives every port with a BUFx4_ASAP7_75t_R that the views leave out. The worst is setup on the hfi
inputs, where sign-off keeps 36.9 ps. Output hold and the other outputs agree within 14 ps, except
the stream's output hold, which the FF view gives 27 ps less than sign-off does. The views say
that the fabric's outputs at SS are 85 ps better than sign-off finds them (227.1 against 142.0 ps).
That difference was not explained in this run, and is explained under Output load below.

Output load
-----------

The 85 ps came from ``scripts/view_ports.py`` and not from the views. For each output,
``write_timing_model`` gives the pin a ``capacitance`` equal to the block's own wire on that port
net, and the load axis of its arcs counts the whole net, so it starts at that value. The script
looked the arcs up at 5 fF, below the axis, where the table is extrapolated. Long port wires are
found on hfi_araddr (40 of 52 pins over 3 fF, up to 29.9 fF), the stream outputs (196 of 515 over
3 fF, up to 25.9 fF) and scan_out (up to 39.1 fF). Every other output pin holds under 3 fF. The
driver of hfi_araddr[49] sits about 110 um from its pin, which holds 27.92 fF, and its arc reads
560.0 ps at 5 fF against 648.4 ps at 32.92 fF, the load that a top adding its 5 fF to the pin's
own capacitance looks up. A small top in sta that reads ``mps_slow.lib`` with ``set_load 5`` on
the port took 32.92 fF and 647.2 ps. The stream's worst output read 13 ps too well for the same
reason, within the spread of the other groups, so only the fabric's group stood out.

The script now adds each output pin's capacitance to the load. On the views and the sign-off
timing folder of release 1.0 (commit ``a7d5f81``):

.. code-block:: text

   scripts/view_ports.py build/mps/handoff/mps_slow.lib build/mps/handoff/mps_fast.lib \
     build/mps/handoff/mps_func.sdc build/signoff/mps/timing/func

====== ===== ==== ============== =============== ======== ========= ========= ========
Corner Check Port Clock          Worst port      Margin   Arrival   Expected  Sign-off
====== ===== ==== ============== =============== ======== ========= ========= ========
SS     setup in   hfi, core_clk  hfi_awready     397.3    310.9     60.4      36.9
SS     setup out  hfi, core_clk  hfi_araddr[49]  -137.4   310.9     147.5     141.9
SS     setup in   dlog, iommu    dlog_valid      554.2    326.8     192.4     173.0
SS     setup out  dlog, iommu    dlog_ready      263.8    326.8     555.6     553.1
SS     setup in   strm, net_clk  strm_ready      471.3    280.8     160.4     132.6
SS     setup out  strm, net_clk  strm_data[98]   26.0     280.8     276.8     280.5
SS     setup in   csr, cfg_clk   csr_wvalid      634.7    325.3     259.4     240.7
SS     setup out  csr, cfg_clk   csr_awready     263.3    325.3     538.6     537.0
FF     hold  in   hfi            hfi_rdata[109]  -171.4   207.0     27.6      26.3
FF     hold  out  hfi            hfi_araddr[1]   266.1    207.0     51.1      52.9
FF     hold  in   dlog           dlog_page[24]   -143.7   211.2     59.5      45.7
FF     hold  out  dlog           dlog_ready      277.0    211.2     57.8      57.0
FF     hold  in   strm           strm_ready      -146.0   192.7     38.7      29.4
FF     hold  out  strm           strm_data[323]  258.9    192.7     58.2      58.4
FF     hold  in   csr            csr_awaddr[3]   -152.2   208.9     48.7      33.8
FF     hold  out  csr            csr_rdata[0]    269.5    208.9     52.6      52.6
====== ===== ==== ============== =============== ======== ========= ========= ========

Every output now agrees with sign-off within 6 ps, the stream's output hold included. The inputs
are unchanged, 1 to 28 ps more optimistic than sign-off.

That agreement is partly a balance of two terms. The SS view was written again from the same
layout with the derates removed (``unset_timing_derate`` after reading the constraints). Its 1,504
clock-to-output arcs came out identical to the released view's, while 655 setup and 651 hold arcs
of the inputs and the clock pins' pulse-width and period checks changed. The clock-to-output arcs
therefore carry no derating, which on hfi_araddr[49] leaves out about 32 ps of the 5% late
derate. Sign-off counts the port budget from the reference register's late arrival (334.2 ps)
and not from the mean (310.9 ps), which takes back 23 ps. The view's arc also rests on the
flow's extraction, 3 ps slower on that net than sign-off's.

Not checked
-----------

The top was linked and its pins compared, but it was not timed with the neighbours' budgets. The
sign-off figure of an input group is the worst of the paths that are worst at their endpoint, so a
port path hidden behind a worse register path to the same endpoint is not in it. csr_araddr[1:0]
and csr_awaddr[1:0] have budgets but no arc in the views, because nothing reads them. Writing the
views warned that path exceptions with -through or -to are left out (LPN-0006), which can only
make them tighter. The tracer's refusal of a broken chain was not tried on a broken layout.
