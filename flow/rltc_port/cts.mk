# rltc_port clock tree settings

# Tree
# Strong SLVT buffers keep the insertion delay low. The platform would
# take the first threshold flavour in the list, RVT.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/rltc_port/prepare_cts.tcl

# Register file clocks
# Each gated clock pin of the crossing buffer's register file is driven by
# a buffer beside it. An ICGx1 with a BUFx6f gave 34 ps of slew at TT on
# the 25 fF pin and 45 ps of delay. Each pin is balanced to within the
# tolerance (ps) of its clock's registers, from a clock net driven within
# the reach (um), or behind pad buffers.
export CROSSING_CLOCK_BUFFER = BUFx6f_ASAP7_75t_SL
export CROSSING_PAD_CELL = BUFx4f_ASAP7_75t_SL
export CROSSING_BALANCE_TOLERANCE_PS = 10
export CROSSING_TAP_REACH = 40

# Repair on the built tree
# The stock repair would run before the constraints see the tree, so the
# port budgets would still count from the clock edge.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/rltc_port/repair_cts.tcl
