# rltc_port placement settings

export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 14
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/place_repair.tcl
