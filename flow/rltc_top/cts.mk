# rltc_top clock tree settings

# Tree
# The same strong SLVT buffers as in the partition. The builder builds
# only the subtrees under the clock gates and the register groups, which
# prepare_cts.tcl lists for it, and the flow builds the rest.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/rltc_top/prepare_cts.tcl

# No delay buffers and no wire repair by the builder
# The upper tree sets the arrival of every subtree, so the builder needs
# no delay buffers of its own, and the roots' wires are the flow's. The
# stock arguments are repeated otherwise, since CTS_ARGS replaces them.
export CTS_ARGS = -sink_clustering_enable -buf_list $(CTS_BUF_LIST) -delay_buffer_derate 0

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

# Register groups
# The registers on a clock root are cut into groups of at most this many
# within a square of this side (um), each behind a buffer at its centre.
export CLOCK_GROUP_SIZE = 400
export CLOCK_GROUP_SPAN = 60

# Leaf buffers
# A leaf buffer of the built subtrees that stands farther than this (um)
# from the centre of its registers moves to that centre before the upper
# tree is built (groups_cts.tcl).
export CLOCK_LEAF_REACH = 10

# Upper trees
# Long runs take a trunk buffer at least every CLOCK_REPEATER_SPACING um.
# Pads, smaller buffers, set each branch's delay, and a head buffer drives
# a bank pair's two clock gates or a partition pin. Each load is balanced
# to within CLOCK_BALANCE_TOLERANCE_PS of its aim.
export CLOCK_REPEATER_SPACING = 60
export CLOCK_PAD_CELL = BUFx4f_ASAP7_75t_SL
export CLOCK_HEAD_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_BALANCE_TOLERANCE_PS = 6

# Bank clock gates
# Each bank's gate drives its 25 fF clock pin alone, as the strong cell
# below. Timed from the kit's Liberty with 25 ps of slew at CLK and 27 fF
# of load, an ICGx1 gave 237 ps of slew at TT and a delay of
# 82 to 193 ps from FF to SS, an ICGx1 with a BUFx6f (both SLVT) 34 ps and
# 29 to 51 ps, and ICGx8DC 26 ps and 16 to 29 ps. The spread of 13 ps is
# close to that of the BUFx12f head that drove the pair before (15 ps),
# so the lead moves least between the corners, and the gate's enable is
# due only its own delay ahead of the bank's pin.
export BANK_GATE_CELL = ICGx8DC_ASAP7_75t_SL

# Bank lead
# Each bank pair leads the registers that drive it at FF by what its
# inputs' hold needs, the hold margin and a reserve for the setup repair,
# within these bounds less the balance tolerance, and at SS by the
# smallest lead and the tolerance.
export BANK_LEAD_MIN_PS = 15
export BANK_LEAD_MAX_PS = 40
export BANK_HOLD_RESERVE_PS = 5

# Capture lag
# The capture registers follow the partition's latest register by this
# much at FF, within the 0 to 40 ps after its port registers. The latest
# register of the view is not the latest port register on the routed top:
# in run W9, with an aim of 8 ps, the capture groups came 1.0 to 6.3 ps
# after the view's latest register (within the balance tolerance), and
# flat timing read the lag behind the port registers of ports 2 and 3 at
# -1.5 to 14.3 and -4.1 to 12.0 ps at FF. An aim of 20 ps centres that
# spread of about 16 ps in the window.
export CAPTURE_LAG_PS = 20
