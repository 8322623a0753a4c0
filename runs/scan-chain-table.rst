Scan chain table against the full netlist
=========================================

The scan stage shares the 16 chains out to the clock domains by flop count (one chain each, then
each further chain to the domain whose chains are longest) and stops if the result differs from
the table of chain clocks in the constraints, which times the scan ports in functional mode. The
table had been written from a trial netlist with a larger core share, and the first scan run on
the full netlist stopped:

.. code-block:: text

   cfg_clk       298 flops,  1 chains by flop count,  1 listed
   core_clk     8079 flops, 10 chains by flop count, 12 listed
   iommu_clk     345 flops,  1 chains by flop count,  1 listed
   net_clk      3278 flops,  4 chains by flop count,  2 listed
   Error: scan.tcl, 67 the chains of core_clk net_clk differ from constraints/mps_scan_chains.tcl

The net domain holds more flops than planned (capture, skid and output registers of the 512-bit
stream, 3,278 in all), so it takes four chains. The table now lists chains 0 to 9 on core_clk,
10 on cfg_clk, 11 on iommu_clk and 12 to 15 on net_clk, and the stage stitched:

=========== ======= ======= ==================
Domain      Flops   Chains  Flops per chain
=========== ======= ======= ==================
core_clk    8,080   10      808
cfg_clk     298     1       298
iommu_clk   345     1       345
net_clk     3,278   4       819 to 820
=========== ======= ======= ==================

No chain ends on a synchronizer's first stage (32 such flops were found, the reset
synchronizers' first stages among them), and each chain stays in one domain, as the floorplan
check confirms. The chains have not been shifted in simulation yet.
