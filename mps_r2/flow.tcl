# Layout revision 2 (level mps_r2): the flow settings in which the revision differs from the block, by stage.
# flow/config.tcl reads this file last when make names it; every setting not named here is the block's.

# floorplan
# The revision keeps release 1.2's outline, macro row, grid and pins, so that the chip takes it in the same slot.
set core_size {291.006 71.28}
set pin_reference build/mps/floorplan/mps.def
set utilization_limit 66.0

# spare cells
# Clusters are spread so that every row point lies within 20 um (Manhattan) of one, which an x1 spare drives
# in about 40 ps at SS. The content holds the larger of the two mapping trials (ECO 2: two NOR2 and two
# inverters; a read-data source swap: two inverters and an OAI22) in one cluster. A staging channel's cluster
# is smaller, since its rows are 4 um wide.
set spare_reach 20.0
set spare_extent 0.5
set spare_sample_step 1.08
set spare_edge_zone 5.0
set spare_row_width 3.6
set spare_domain_reference build/mps_eco1/eco/mps.def
set spare_cluster {
  nand NAND2x1_ASAP7_75t_R 2 nor NOR2x1_ASAP7_75t_R 2 xor XOR2x2_ASAP7_75t_R 1
  inv INVx1_ASAP7_75t_R 2 inv INVx2_ASAP7_75t_R 1 buf BUFx2_ASAP7_75t_R 1
  aoi AOI22x1_ASAP7_75t_R 1 oai OAI22x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2 tiehi TIEHIx1_ASAP7_75t_R 1 tielo TIELOx1_ASAP7_75t_R 1
}
set spare_small_cluster {
  nand NAND2x1_ASAP7_75t_R 1 nor NOR2x1_ASAP7_75t_R 2 xor XOR2x2_ASAP7_75t_R 1
  inv INVx1_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 1 aoi AOI22x1_ASAP7_75t_R 1 oai OAI22x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2 tiehi TIEHIx1_ASAP7_75t_R 1 tielo TIELOx1_ASAP7_75t_R 1
}

# clock tree
# With the spares in place, net_clk's western tap held 24 registers and took a tenth pad that overshot the
# eastern taps by 5 ps as estimated and 16 ps as extracted, which left net_clk's skew at 63.8 ps. Its taps stop
# a whole pad short and let the tap's size add the rest.
set tap_pad_shares {net_clk 1.0}
# Release 1.2's iommu_clk root took an eleventh pad that left it 7 ps after core_clk's mean, and the chip's tree
# is balanced to that arrival at the dlog_ port registers. Aimed at core_clk's mean, the revision's came 12 ps
# earlier at SS, outside the 10 ps that the chip allows, so the root aims 8 ps after core_clk's mean.
set root_offsets {iommu_clk 8.0}
