# Global routing report

# Report slack on the global routes after repair
set report [file join $::env(REPORTS_DIR) 5_global_route.txt]
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
