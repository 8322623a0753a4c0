The tables below are written by ``make clock-report`` (``scripts/clock_report.tcl``) from the routed
layout ``build/mps_1250/eco/mps.def`` (SHA-256 ``97e8aab412283fc6``) of commit ``60e2dba`` and its
extraction ``build/mps_1250/eco/mps.spef`` (SHA-256 ``46c3bf02aa05feb2``), at SS (``slow``) and FF
(``fast``). Arrivals are taken midway between the early and the late edge at each clock pin. A
group's offsets are counted from the mean arrival of its clock's registers, and its members are the
register-file clock pins on its clock's tree, as the tree stage finds them, which the report checks
against the constraints' list of the group. Insertion is the late edge at the registers, and skew
the spread of their arrivals. An interface's port registers are the registers that its input ports
reach and those that reach its output ports, with no register between; the register files are left
out. The reference means are those of the layout ``build/mps_eco1/eco/mps.def`` of commit
``60e2dba``.

.. list-table:: Scheduled groups
   :header-rows: 1
   :widths: 14 9 45 8 24

   * - Group
     - Clock
     - Members
     - Offset
     - Reason
   * - ``core_sram_clk``
     - core_clk
     - 22 register-file clock pins on the core_clk tree:

       - rclk of 3 macros: ``u_slot_tracker.u_descriptor_queue``, ``u_slot_tracker.u_record`` and ``u_walker.u_segment_buffer``
       - wclk of 19 macros: ``u_slot_tracker.u_descriptor_queue``, ``u_slot_tracker.u_record``, ``u_staging.g_slice[*].g_bank[*]`` (16) and ``u_walker.u_segment_buffer``
     - -70 ps
     - Meets the macros' 50 ps input hold without hold buffers; at 800 ps the writes into the register files keep over 100 ps of setup at SS.
   * - ``net_sram_clk``
     - net_clk
     - 16 register-file clock pins on the net_clk tree:

       - rclk of 16 macros: ``u_staging.g_slice[*].g_bank[*]`` (16)
     - -70 ps
     - Meets the 50 ps input hold of the staging read address and enable without hold buffers.

.. list-table:: Achieved offsets, ps
   :header-rows: 1
   :widths: 16 8 8 15 14 8 15

   * - Group
     - Plan
     - SS mean
     - SS pins
     - SS, worst pin from plan
     - FF mean
     - FF pins
   * - ``core_sram_clk``
     - -70.0
     - -69.1
     - -76.6 to -62.1
     - 7.9 ps, pass
     - -44.5
     - -59.6 to -34.7
   * - ``net_sram_clk``
     - -70.0
     - -73.6
     - -78.6 to -70.3
     - 8.6 ps, pass
     - -52.0
     - -66.3 to -45.6

.. list-table:: Clock insertion and skew at the registers, ps
   :header-rows: 1
   :widths: 12 10 10 16 8 10 16 8

   * - Clock
     - Registers
     - SS mean
     - SS range
     - SS skew
     - FF mean
     - FF range
     - FF skew
   * - core_clk
     - 9,926
     - 344.3
     - 311.8 to 362.7
     - 46.9
     - 230.1
     - 213.4 to 243.0
     - 26.5
   * - cfg_clk
     - 301
     - 350.2
     - 341.3 to 355.7
     - 12.5
     - 224.7
     - 220.2 to 228.2
     - 7.0
   * - iommu_clk
     - 345
     - 343.6
     - 332.2 to 347.3
     - 13.1
     - 222.4
     - 214.5 to 225.2
     - 9.5
   * - net_clk
     - 3,278
     - 318.1
     - 293.8 to 344.5
     - 47.4
     - 220.5
     - 206.7 to 232.5
     - 23.6

.. list-table:: Mean clock arrival at the port registers, ps
   :header-rows: 1
   :widths: 14 12 12 12 12 12

   * - Interface
     - Registers
     - SS mean
     - FF mean
     - SS reference
     - FF reference
   * - ``hfi_*``
     - 709
     - 309.3
     - 211.8
     - 303.5
     - 206.3
   * - ``dlog_*``
     - 329
     - 322.8
     - 209.4
     - 327.9
     - 211.6
   * - ``strm_*``
     - 525
     - 287.5
     - 201.7
     - 281.5
     - 194.3
   * - ``csr_*``
     - 99
     - 327.7
     - 211.7
     - 327.7
     - 210.7
