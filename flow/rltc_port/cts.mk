# rltc_port clock tree settings

# Tree
# Strong SLVT buffers keep the insertion delay low. The platform would
# take the first threshold flavour in the list, RVT.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/lib/cts_prepare.tcl

# Repair on the built tree
# The stock repair would run before the constraints see the tree, so the
# port budgets would still count from the clock edge.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/lib/cts_repair.tcl
