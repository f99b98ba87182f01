# rltc_top repair on the global routes

# Repair slew once more on the global routes
# The stock repair runs before the timing repair, whose hold buffers can
# leave slews over the limit again, and it never sees the net from
# scan_mode's inverter to the five clock muxes, which the case analysis of
# both modes holds constant. In run T7 that left 21 pins over 320 ps at
# this stage, the worst at 418 ps. The case analysis is lifted for this
# pass and set again as the functional constraints have it.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

# Repair timing again after the new buffers
# Buffers for slew lengthen some paths, so timing is repaired once more, as
# the stock stage does after its own design repair.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_timing.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# Report slack and limits on the global routes
source $::env(PROJECT_ROOT)/flow/lib/route_global_report.tcl
