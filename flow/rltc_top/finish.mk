# rltc_top finishing settings

# Fill and stream out
# The kit has no metal fill rules, so only filler cells close the rows.
# The banks have no layout and stay empty cells. The partition's cells come
# from its own routed GDS, or stay an empty cell while only a placed
# partition exists.
export USE_FILL = 0
ifneq ($(PORT_GDS),)
export ADDITIONAL_GDS = $(PORT_GDS)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = fake.*|rltc_port
endif

# Final timing at each corner
# The supply analysis of the final report needs a resistance on the M8 and
# M9 straps, which the platform leaves out.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/rltc_top/finish_route.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/lib/route_final_report.tcl
