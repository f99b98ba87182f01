# Setup repair after placement

# Repair setup at both corners with the constraints' derates and
# uncertainties, then legalize again. Hold waits for the clock tree,
# because ideal clocks show hold misses that the tree will not have.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 931 "Placement violations after setup repair: [check_placement -verbose]."
global_connect
estimate_parasitics -placement

# Report the worst paths of each clock
set report [file join $::env(REPORTS_DIR) place_worst_paths.txt]
foreach clock [all_clocks] {
    report_checks -path_delay max -group_path_count 5 -to $clock -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
}
report_tns > [file join $::env(REPORTS_DIR) place_tns.txt]
report_wns >> [file join $::env(REPORTS_DIR) place_tns.txt]
