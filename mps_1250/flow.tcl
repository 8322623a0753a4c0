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
# Both trunks run on M6 along the middle row, over the first staging slices (x 104 to 121 um) through a stretch
# whose tracks are full of signal wires. On the trial layouts the router took one trunk or the other round by
# y 26 um there: core_clk's segment grew from 165 to 200 um, net_clk's to 188 and 193 um on later trials, which the
# placement estimate does not see. The registers behind it arrived 13 to 20 ps late, and the port registers of
# hfi_ or strm_ missed release 1.2's arrival by 11 to 14 ps, where the chip's tree allows 10 ps. net_clk's trunk
# therefore stands half a row (1.08 um) south of core_clk's, so that the two do not compete for one track; a
# whole grid pitch lengthened its stubs to the register-file branches and made it later still. Their port
# registers take a branch of their own on each tap, aimed ahead of their clock's registers (hfi_ by 10 ps,
# strm_ by 8 ps), so that a detour on either segment leaves them within 10 ps.
set trunk_offsets {net_clk -1.08}
set port_register_offsets {hfi_ -10.0 strm_ -8.0}
# On the trial layout the staging read clocks came out 5.5 ps later than planned on average, and the latest pin
# 15.3 ps, so net_clk's register-file branches aim 5 ps earlier than the block's allowance.
set macro_offset_allowances {net_clk -14.0}

