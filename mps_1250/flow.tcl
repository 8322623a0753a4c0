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
