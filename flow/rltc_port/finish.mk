# rltc_port finishing settings

# Fill and stream out
# The kit has no metal fill rules, so only filler cells close the rows.
# fakeregfile_64x64 has no layout and stays an empty cell in the GDS.
export USE_FILL = 0
export GDS_ALLOW_EMPTY = fake.*

# Final timing at each corner
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/lib/route_final_report.tcl
