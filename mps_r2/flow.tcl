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
