# rltc_top placement settings

export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/place_repair.tcl

# Slew and capacitance margins of every design repair
# Slews grew by up to 8% from the estimated wires to the extracted ones,
# which took about 50 pins past the 320 ps limit at sign-off.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Fanout bound of the design repair after global placement
# High-fanout nets read far slower once routed than estimated before
# (resize_fanout.tcl gives run W3's figures), so the placement's repair
# splits every signal net of more than this many loads.
export TOP_MAX_FANOUT = 32
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/rltc_top/resize_fanout.tcl
