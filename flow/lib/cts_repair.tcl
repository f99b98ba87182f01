# Timing repair after the clock tree

# Read the constraints on the built tree
# The port budgets count from the mean clock arrival, which at_mean_arrival
# finds only once the tree exists and clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair slew, load and fanout
# The placement estimate gave a reset net of 71 loads 228 ps of slew,
# and its extracted wires 321 ps, over the 320 ps limit at SS (run B2).
# Nets of more than 32 loads came out slowest, so the flow limits fanout
# to 32 for its own repair. Sign-off sets no fanout limit.
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10

# Report the tree before repair
source $::env(PROJECT_ROOT)/flow/lib/cts_report.tcl
report_clock_tree [file join $::env(REPORTS_DIR) 4_clock_tree_built.txt]

# Repair setup, then hold with its margin, at both corners
repair_timing_helper
detailed_placement
optimize_mirroring
utl::info FLW 953 "Placement violations after repair: [check_placement -verbose]."
global_connect
estimate_parasitics -placement

# Report the repaired tree and slack
report_clock_tree [file join $::env(REPORTS_DIR) 4_clock_tree.txt]
set report [file join $::env(REPORTS_DIR) 4_cts_slack.txt]
report_tns > $report
report_wns >> $report
report_worst_slack -min >> $report
report_worst_slack -max >> $report
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
}
