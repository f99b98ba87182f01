# rltc_top clock tree settings

# Tree
# The same strong SLVT buffers as in the partition. The banks and the
# partitions leave the root net before the tree and get branches of their
# own after it.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/rltc_top/prepare_cts.tcl

# No delay buffers in the register tree
# The builder balances reg_clk's latency through the core clock mux by
# delay buffers in the core register tree, which reg_clk reaches only in
# shift. In run T6 they stood one or two levels deep in some branches and
# made those registers 26 to 52 ps later than the rest. The stock
# arguments are repeated, since CTS_ARGS replaces them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -delay_buffer_derate 0

# Branches and repair on the built tree
# The stock repair would run before the constraints see the tree, so the
# port budgets would still count from the clock edge.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/rltc_top/branches_cts.tcl

# Setup margin of the repairs on the built tree
# The routed top of run T6 lost about 50 ps of core_clk setup slack against
# the tree step's estimate, and missed by 24 ps at sign-off on the lanes'
# arbitration paths.
export SETUP_SLACK_MARGIN = 20

# Bank lead
# The banks' clock pins are clocked this far ahead of the registers that
# drive them, so that the banks' 50 ps of hold needs no hold buffers.
export BANK_LEAD_PS = 40
