# rltc_top clock tree settings

# Tree
# The same strong SLVT buffers as in the partition. The banks and the
# partitions leave the root net before the tree and get branches of their
# own after it.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/rltc_top/prepare_cts.tcl

# Branches and repair on the built tree
# The stock repair would run before the constraints see the tree, so the
# port budgets would still count from the clock edge.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/rltc_top/branches_cts.tcl

# Bank lead
# The banks' clock pins are clocked this far ahead of the registers that
# drive them, so that the banks' 50 ps of hold needs no hold buffers.
export BANK_LEAD_PS = 40
