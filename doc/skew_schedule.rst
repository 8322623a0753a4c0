The tables below are written by ``make clock-report`` (``scripts/clock_report.tcl``) from the routed
layout ``build/mps/eco/mps.def`` (SHA-256 ``bf6479b17e6d1abe``) of commit ``9bd49b8`` and its
extraction ``build/mps/eco/mps.spef`` (SHA-256 ``1f47d9a7abbcb420``), at SS (``slow``) and FF
(``fast``). Arrivals are taken midway between the early and the late edge at each clock pin. A
group's offsets are counted from the mean arrival of its clock's registers, and its members are the
register-file clock pins on its clock's tree, as the tree stage finds them, which the report checks
against the constraints' list of the group. Insertion is the late edge at the registers, and skew
the spread of their arrivals. An interface's port registers are the registers that its input ports
reach and those that reach its output ports, with no register between; the register files are left
out.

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
     - Meets the macros' 50 ps input hold without hold buffers. The 240 ps reads of the descriptor queue and the records gain 70 ps.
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
     - -69.8
     - -76.9 to -63.2
     - 6.9 ps, pass
     - -45.5
     - -53.0 to -39.5
   * - ``net_sram_clk``
     - -70.0
     - -69.3
     - -72.4 to -65.5
     - 4.5 ps, pass
     - -48.2
     - -54.0 to -43.9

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
     - 9,921
     - 336.3
     - 306.7 to 361.2
     - 51.9
     - 222.8
     - 208.5 to 232.6
     - 23.6
   * - cfg_clk
     - 298
     - 349.8
     - 344.0 to 357.6
     - 11.6
     - 223.7
     - 220.6 to 227.8
     - 6.5
   * - iommu_clk
     - 345
     - 349.8
     - 347.8 to 351.4
     - 3.3
     - 225.1
     - 223.0 to 226.6
     - 3.2
   * - net_clk
     - 3,278
     - 305.9
     - 285.4 to 330.8
     - 44.8
     - 208.7
     - 198.8 to 217.9
     - 19.1

.. list-table:: Mean clock arrival at the port registers, ps
   :header-rows: 1
   :widths: 16 14 14 14

   * - Interface
     - Registers
     - SS mean
     - FF mean
   * - ``hfi_*``
     - 709
     - 303.3
     - 206.1
   * - ``dlog_*``
     - 329
     - 327.9
     - 211.6
   * - ``strm_*``
     - 525
     - 281.3
     - 194.2
   * - ``csr_*``
     - 99
     - 327.3
     - 210.5
