# Speed grade 1250 (level mps_1250): the flow settings in which the grade differs from the block, by stage.
# flow/config.tcl reads this file last when make names it; every setting not named here is the block's.

# constraints
# The functional mode is the grade's own. The shift mode is the block's, since scan_clk and its budgets are unchanged.
set func_sdc mps_1250/constraints/mps_func.sdc

# floorplan
# The grade keeps release 1.2's outline, macro row, grid and pins, so that the chip takes either grade in the
# same slot: the core size is the block's, and every pin is copied from the block's floorplan.
set core_size {291.006 71.28}
set pin_reference build/mps/floorplan/mps.def
# In the fixed outline the starting utilization follows from the cell area; the floorplan gate holds it to 66%.
set utilization_limit 66.0

# clock tree
# The two scheduled groups are planned again at 800 ps from the trial layout and stay 70 ps ahead of their
# registers. Hold into the register files does not shrink with the period, and with the offset the worst
# register-to-macro path keeps 115 ps of setup at SS and 27 ps of hold at FF; reads out of the macros keep
# over 200 ps at SS.
set clock_groups {core_sram_clk {core_clk -70.0} net_sram_clk {net_clk -70.0}}
set group_reasons {
  core_sram_clk {Meets the macros' 50 ps input hold without hold buffers; at 800 ps the writes into the register files keep over 100 ps of setup at SS.}
  net_sram_clk {Meets the 50 ps input hold of the staging read address and enable without hold buffers.}
}
